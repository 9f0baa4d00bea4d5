# Moves the drain select to the next slice in every cycle but the last of a drain, instead of only in that cycle.
s/^\( *\)if (drain_end) begin$/\1if (!(drain_end)) begin/

# Leaves out the L segment in subframe 63 instead of subframe 0.
s/^\( *select_next\[SEGMENTS - 1\] = ones && (subframe != \)'0);$/\1'1);/

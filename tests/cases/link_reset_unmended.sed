# Undoes the link reset mend: the logic behind the pixel port is cleared on the same edge as pix_ready.
s/^\( *assign link_idle_reset = link_reset\) && !pix_ready;/\1;/
s/^\( *assign core_idle_reset = link_core_sreset\) && !pix_ready;/\1;/
s/^\( *in_valid <= pix_valid && pix_ready\);/\1 \&\& !link_reset;/
s/^\( *assign write_enable = in_valid && \)!core_idle_reset;/\1!link_reset;/

source flow/settings.tcl

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(FINAL_DEF)

# PICTURE
# Supply nets, fill and taps are hidden, so that cells, SRAMs and signal
# wires show.
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    -display_option {Instances/Physical/Welltap false} \
    -display_option {Misc/Instances/Names false} \
    $::env(IMAGE)

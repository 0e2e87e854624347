source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def [file join $build_dir 6_final.def]

# Six microns a pixel keep the picture small. The supply nets are left out, since their met4
# and met5 straps hide the signal wires.
save_image -resolution 6 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file join $build_dir layout.png]

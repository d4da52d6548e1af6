# ==============================================================================
# picture.tcl
# Close-up of revision 1's changed nets
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(REV1_DEF)

set file [open $::env(REV1_NETS)]
foreach name [split [string trim [read $file]] \n] {
    select -type Net -name $name -highlight 0
}
close $file

save_image -area {0 105 48 180} -resolution 0.05 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(REV1_IMAGE)
exit

# Layout picture
source flow/settings.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "detail_place"}]
read_db $build/$stage/$top.odb
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1800}]
save_image -width $width -display_option {Layers/met5 false} $build/$stage/$top.png

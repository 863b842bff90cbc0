# Layout picture
source flow/settings.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "detail_place"}]
read_db $build/$stage/$top.odb
save_image -width 1800 -display_option {Layers/met5 false} $build/$stage/$top.png

# Abstract view
source flow/settings.tcl
set db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build/route/$top.odb"}]
set out [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/final"}]
file mkdir $out

# Read the final database
read_db $db

# Write the abstract
# Every layer that the block uses is one obstruction over the whole block, so that the top routes nothing
# across it. The abstract states no antenna areas on its pins, so the top has to protect the nets into them.
write_abstract_lef -bloat_occupied_layers $out/$top.lef
puts "views: wrote $out/$top.lef"

# ============================================================================
# clock_image.tcl : picture of the clock tree or spares of a block
# ============================================================================
# Shows the routed clock nets, the tree buffers, the clock gates (highlighted)
# and the macros, and nothing else. Run through gui::show from a batch
# session, since a window that is never shown writes no image. DRAW may name
# another settings script, such as spare_image_draw.tcl for the spare cells.
read_db $::env(ODB)
set draw [expr {[info exists ::env(DRAW)] ? $::env(DRAW) : "clock_image_draw.tcl"}]
gui::show "source $::env(PROJECT_DIR)/scripts/$draw" false
if {![file exists $::env(IMAGE)]} {
  puts "image: $::env(IMAGE) was not written"
  exit 1
}
puts "image: $::env(IMAGE)"

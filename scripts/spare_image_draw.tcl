# ============================================================================
# spare_image_draw.tcl : display settings of the spare-cell picture
# ============================================================================
gui::clear_highlights -1
gui::clear_selections
gui::fit

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Instances/Macro" visible true

# Spare clusters
select -name "spare_c*" -type Inst -highlight 1

save_image -resolution 0.3 $::env(IMAGE)

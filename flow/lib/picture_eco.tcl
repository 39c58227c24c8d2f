# Pictures of an ECO's cells on a routed level, from its DEF: the whole die
# and a window, with the ECO's new cells in the first highlight colour and
# the registers that it changed in the second. Layers and nets are hidden,
# so only cells and macros show. Highlights need the GUI, run offscreen.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
select -type Inst -name "$::env(ECO_NAME)_cell_*" -highlight 0
foreach pattern $::env(REGISTERS) { select -type Inst -name $pattern -highlight 1 }
set die [ord::get_die_area]
save_image -area $die -width 900 $::env(IMAGE_DIE)
save_image -area $::env(WINDOW) -width 900 $::env(IMAGE_WINDOW)
exit

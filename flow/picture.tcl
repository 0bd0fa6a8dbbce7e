# Placed layout as a picture about 800 pixels wide
read_db $::env(PICTURE_ODB)
lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
set resolution [expr {($die_ux - $die_lx) / 780.0}]

# Cells, and macros with their names, without the power grid, taps and end
# caps. The display controls exist only inside the GUI, which is drawn
# offscreen.
set draw [list \
    {gui::set_display_controls "*" visible false} \
    {gui::set_display_controls "Layers/*" visible true} \
    {gui::set_display_controls "Instances/*" visible true} \
    {gui::set_display_controls "Instances/Physical/*" visible false} \
    {gui::set_display_controls "Misc/Instances/Names" visible true} \
    {gui::set_display_controls "Misc/Instances/Blockages" visible true} \
    {gui::set_display_controls "Misc/Scale bar" visible true} \
    {gui::set_display_controls "Misc/Detailed view" visible true} \
    {gui::fit} \
    [list save_image -resolution $resolution $::env(PICTURE_PNG)]]
file mkdir [file dirname $::env(PICTURE_PNG)]
gui::show [join $draw "\n"] false

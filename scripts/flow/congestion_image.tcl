# Picture of the placer's congestion estimate (RUDY) over the macros, with its legend
read_db $::env(IMAGE_ODB)
set ::congestion_png $::env(IMAGE_PNG)
proc rx_dte_congestion_image {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  gui::set_heatmap RUDY rebuild
  save_image -resolution 0.5 $::congestion_png
}
gui::show "rx_dte_congestion_image" false
if {![file exists $::congestion_png]} {
  error "congestion_image: no picture written to $::congestion_png"
}

# ============================================================================
# layout_image.tcl : the layout picture of a final database
# ============================================================================
#
# Usage: IMAGE_ODB=final.odb IMAGE_PNG=picture.png openroad -exit layout_image.tcl
#
# The final stage saves its picture under doc/images/LEVEL_routed.png, and
# B0's final stage, which runs later, saves over A0's. This script saves
# the picture of a named database under a named file, at the final
# stage's width, so that each revision keeps its own.

source flow/lib/report.tcl

foreach name {IMAGE_ODB IMAGE_PNG} {
  if {![info exists ::env($name)]} {
    error "layout_image: $name is not set"
  }
}
if {![file exists $::env(IMAGE_ODB)]} {
  error "layout_image: no database $::env(IMAGE_ODB)"
}
read_db $::env(IMAGE_ODB)
save_layout_image $::env(IMAGE_PNG)
if {![file exists $::env(IMAGE_PNG)]} {
  error "layout_image: no picture written to $::env(IMAGE_PNG)"
}

source $::env(LEVEL_DIR)/plan.tcl
set block [ord::get_db_block]

# Rows under macros go; IHP needs no tap cells.
cut_rows -halo_width_x 10 -halo_width_y 10

# NOTCH
# cut_rows sees only macros, so rows that reach into the notch are shortened
# here. So is the row whose top edge meets the notch, because its rail would lie
# half inside the notch, where no strap can reach it.
if {[dict exists $::plan notch]} {
  lassign [lmap value [dict get $::plan notch] {ord::microns_to_dbu $value}] notch_x1 notch_y1 notch_x2 notch_y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $notch_y2 || [$box yMax] < $notch_y1 || [$box xMax] <= $notch_x1} continue
    set site [$row getSite]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set sites [expr {($notch_x1 - $origin_x) / $spacing}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
    }
  }
}

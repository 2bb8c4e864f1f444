# ROWS
# Rows stop short of each macro's sides and are removed from the keep-out, and fragments too narrow to
# reach a TopMetal1 strap are dropped, so every rail segment is fed.

# Rows keep 4 um from a macro's top and bottom: at 2 um the cells' NWell left under 1.8 um of PWell to the
# macro's own NWell (NW.b1 at sign-off)
cut_rows -halo_width_x 10 -halo_width_y 4 -row_min_width 70

set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set sites [expr {([$box xMin] - $x) / $site_width}]
    if {$sites * $site_width >= 70 * [$block getDbUnitsPerMicron]} {
      odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
    }
  }
}

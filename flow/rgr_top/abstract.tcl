source flow/rgr_top/config.tcl

load_stage [setting VIEW_STAGE final]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
source flow/rgr_top/bands.tcl

# RESERVED BANDS
# The grid stage's M7 blockages over the bands keep only the top's own router out. The chip's
# router may use the bands, so they are taken out of the abstract.
set m7 [$tech findLayer M7]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  foreach band $bands {
    lassign $band x0 x1
    if {[$box xMin] >= [ord::microns_to_dbu $x0] && [$box xMax] <= [ord::microns_to_dbu $x1]} {
      odb::dbObstruction_destroy $obstruction
      break
    }
  }
}

# COVERS
# Every metal up to the bump layer M9 and every layer of the placed cells is closed over the whole
# die, and M7 everywhere but in the bands. The writer's -bloat_occupied_layers would close all of
# M7, so the covers are drawn as blockages, and the writer merges the shapes under them without
# growing them. A shape left in a band shows there.
set layers {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  foreach box [$master getObstructions] {
    dict set layers [$box getTechLayer] 1
  }
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} { dict set layers [$box getTechLayer] 1 }
      }
    }
  }
}
set top_level [[$tech findLayer M9] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} { dict set layers $layer 1 }
}

foreach layer [dict keys $layers] {
  if {$layer eq $m7} continue
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
set x [$die xMin]
foreach band $bands {
  lassign $band x0 x1
  if {[ord::microns_to_dbu $x0] > $x} {
    odb::dbObstruction_create $block $m7 $x [$die yMin] [ord::microns_to_dbu $x0] [$die yMax]
  }
  set x [ord::microns_to_dbu $x1]
}
if {$x < [$die xMax]} {
  odb::dbObstruction_create $block $m7 $x [$die yMin] [$die xMax] [$die yMax]
}

file mkdir $build_dir/views
write_abstract_lef -bloat_factor 0 $build_dir/views/rgr_top.lef

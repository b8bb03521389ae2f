# vmac: hand the guides of a global route that stopped on congestion to the detailed router

# Global routing that ends with overflow writes 5_1_grt-failed.odb, whose guides are flagged
# as congested, and the detailed router refuses them (DRT-0352). Written out and read back,
# the same guides lose the flag, as they would have had with -allow_congestion. The guides,
# cells and wires are otherwise those of the failed stage; the stage's repair after global
# routing is not run, as with SKIP_INCREMENTAL_REPAIR.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt-failed.odb 4_cts.sdc
set block [ord::get_db_block]

proc guide_counts { block } {
  set total 0
  set congested 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      incr total
      if { [$guide isCongested] } {
        incr congested
      }
    }
  }
  return [list $total $congested]
}

lassign [guide_counts $block] before flagged
set guide_file $::env(RESULTS_DIR)/5_1_grt-failed.guide
write_guides $guide_file
foreach net [$block getNets] {
  $net clearGuides
}
read_guides $guide_file
lassign [guide_counts $block] after still_flagged
utl::info FLW 771 "Guides: $before read, $flagged of them flagged as congested; $after written back, $still_flagged flagged."
if { $before == 0 || $after != $before || $still_flagged != 0 } {
  utl::error FLW 772 "The guides were not carried over whole and unflagged."
}

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

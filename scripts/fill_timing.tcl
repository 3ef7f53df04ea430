source $::env(DSF_SETTINGS)
set_thread_count $::env(CHECK_THREADS)
set mode $::env(CHECK_MODE)
set out_dir $::env(CHECK_OUT)

# Each mode's own constraints on the final database, timed with the extraction before fill and then with it,
# every endpoint at both corners.
define_corners slow fast
foreach lib $::slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $::fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(DSF_BUILD)/final.odb
set ::clock_tree_built 1
read_sdc constraints/dsf_$mode.sdc

foreach {case spef} [list without_fill routed.spef with_fill final.spef] {
  read_spef $::env(DSF_BUILD)/$spef
  foreach corner {slow fast} {
    foreach {side delay} {setup max hold min} {
      report_checks -path_delay $delay -scenes $corner -format end -digits 4 -group_path_count 1000000 -endpoint_path_count 1 \
        > $out_dir/${mode}_${corner}_${side}_$case.txt
    }
  }
}
puts "FILL TIMING DONE"

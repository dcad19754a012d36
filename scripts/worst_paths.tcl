# worst endpoints of one mode at one corner, from a routed database
set corner $::env(PATHS_CORNER)
set final_dir $::env(PATHS_FINAL)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set libs [expr {$corner eq "SS" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib $libs {
  read_liberty $lib
}
read_db $final_dir/$::env(DESIGN_NAME).odb
read_sdc $final_dir/$::env(DESIGN_NAME)_$::env(PATHS_MODE).sdc
read_spef $final_dir/$::env(DESIGN_NAME).spef

set delay [expr {$::env(PATHS_CHECK) eq "setup" ? "max" : "min"}]
report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format end

# worst setup and hold paths of one mode at one corner, on sign-off's
# extracted layout; run by scripts/worst_paths.py
foreach name {PATHS_LIBS PATHS_ODB PATHS_SPEF PATHS_SDC PATHS_OUT SIGNOFF_MODE PATHS_SETUP PATHS_HOLD} {
    if {![info exists ::env($name)]} { error "worst paths: $name is not set" }
}

foreach lib $::env(PATHS_LIBS) { read_liberty $lib }
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

set setup_count $::env(PATHS_SETUP)
set hold_count $::env(PATHS_HOLD)
if {$setup_count > 0} {
    report_checks -path_delay max -group_path_count $setup_count -endpoint_path_count 1 -sort_by_slack \
        -format full -digits 3 > $::env(PATHS_OUT).setup
}
if {$hold_count > 0} {
    report_checks -path_delay min -group_path_count $hold_count -endpoint_path_count 1 -sort_by_slack \
        -format full -digits 3 > $::env(PATHS_OUT).hold
}

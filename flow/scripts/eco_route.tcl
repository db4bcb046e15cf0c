# Routing of the ECO's changes

# Run by the Makefile after eco.tcl, in a new session for each attempt. It
# routes the edited database and writes this variant's 5_route.odb, from which
# the ORFS final steps make 6_final.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_route.sdc
source flow/scripts/eco_common.tcl
set block [ord::get_db_block]

# Route again the nets of pins that an earlier attempt found no access to
# On a routed database the router can stop with DRT-1231 (a pin without an
# access point) on a net that the ECO did not touch. The attempt then ends,
# since the router keeps its partial routes in the session, and the next
# attempt removes that net's wire and gives it new guides, by connecting one
# of its pins again for the incremental global route.
set reroute_file $::env(RESULTS_DIR)/5_4_eco_reroute.txt
if {[file exists $reroute_file]} {
    set channel [open $reroute_file]
    set pins [split [string trim [read $channel]] "\n"]
    close $channel
    global_route -start_incremental
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $iterm disconnect
        $iterm connect $net
        puts "eco: $pin had no access point, so [$net getName] is routed again"
    }
    global_route -end_incremental -allow_congestion
}

proc route_changes {} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$message eq "DRT-1231" && [llength $pins] > 0} {
        set channel [open $::reroute_file a]
        foreach {line pin} $pins {
            set iterm [$::block findITerm $pin]
            if {$iterm eq "NULL"} {
                set pin [string map {\\ {}} $pin]
            }
            puts $channel $pin
        }
        close $channel
    }
    error $message
}
route_changes

# Repair antennas on the new routes
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas
    route_changes
    incr round
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log] > 0} {
    error "eco: antenna violations are left after $round repairs"
}
if {[file size $::env(REPORTS_DIR)/5_4_eco_drc.rpt] > 0} {
    error "eco: the router left violations in 5_4_eco_drc.rpt"
}
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Judge the result
extract_corners 5_4_eco_final
read_corners 5_4_eco_final
read_constraints
report_eco final
report_check_types -max_slew -max_capacitance -violators

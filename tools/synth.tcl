# Synthesis of a block for the layout flow
#
# gatesyn tools/synth.tcl TOP SCAN_ENABLE OUT_DIR KIT_TCL SDC THREADS RTL_FILES..

lassign $argv top scan_enable out_dir kit_file sdc_file threads
set rtl_files [lrange $argv 6 end]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
file mkdir $out_dir
set_thread_count $threads

# LVT cells at SS, then the SRAM, whose Liberty is in ns and pF
foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
read_liberty $lib_dir/fakeram7_64x256.lib

read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef -library $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform_dir/lef/fakeram7_64x256.lef

# The kit lists name every flavour, of which only LVT is loaded here.
source $kit_file
set_dont_use -quiet $kit_synth_dont_use

# Registers stay as written, each with the value of its RTL register, so that
# the sign-off RTL check and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Pin registers stay on the free-running clock, so that every port register
# sits close to the mean clock arrival. The scan enable is left out of the
# search because it reaches the registers behind the RTL's own clock gates.
set data_inputs [delete_from_list [all_inputs -no_clocks] [get_ports $scan_enable]]
set pin_registers {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
                     [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    if {[get_property $cell ref_name] eq "register"} {
        regsub {[\[$].*$} [get_full_name $cell] {} name
        dict set pin_registers $name 1
    }
}
set_clock_gating -cells $kit_clock_gate -except [dict keys $pin_registers]

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

report_results
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_wns > $out_dir/wns.txt
write_netlist $out_dir/$top.gates.v

# Test enables
# Synthesis ties the test enable of the gates it adds to 0. We move each to
# the scan enable, as the RTL's own gates have it, and drop tie cells left
# unread.
set netlist [open $out_dir/$top.gates.v r]
set lines [split [read $netlist] \n]
close $netlist

set tie_nets {}
set cell ""
foreach line $lines {
    if {[regexp {^\s*(\S+)\s+(\S+)\s*\($} $line -> cell]} continue
    if {[string match TIELO* $cell] && [regexp {^\s*\.L\((\S+)\)} $line -> net]} {
        dict set tie_nets $net 0
    }
}

set patched {}
set moved 0
foreach line $lines {
    if {[regexp {^\s*(\S+)\s+(\S+)\s*\($} $line -> cell]} {
        lappend patched $line
        continue
    }
    if {$cell eq $kit_clock_gate && [regexp {^(\s*)\.SE\((\S+)\)(.*)$} $line -> indent net rest] && [dict exists $tie_nets $net]} {
        set line "$indent.SE($scan_enable)$rest"
        incr moved
    } elseif {[regexp {^\s*\.\w+\((\S+)\)} $line -> net] && [dict exists $tie_nets $net] && ![string match TIELO* $cell]} {
        dict incr tie_nets $net
    }
    lappend patched $line
}

set final {}
set skip 0
foreach line $patched {
    if {[regexp {^\s*(TIELO\S*)\s+(\S+)\s*\($} $line]} {
        set block [list $line]
        set skip 1
        continue
    }
    if {$skip} {
        lappend block $line
        if {[regexp {^\s*\);} $line]} {
            set skip 0
            regexp {\.L\((\S+)\)} [join $block] -> net
            if {[dict get $tie_nets $net] > 0} {
                lappend final {*}$block
            }
        }
        continue
    }
    if {[regexp {^\s*wire\s+(\S+);} $line -> net] && [dict exists $tie_nets $net] && [dict get $tie_nets $net] == 0} continue
    lappend final $line
}

set netlist [open $out_dir/$top.v w]
puts -nonewline $netlist [join $final \n]
close $netlist
puts "test enables moved to $scan_enable: $moved"

# Cell counts
# Logic cells lose their unit in the flat netlist, so units are counted by
# their registers, which keep their RTL names.
set counts [dict create cells 0 registers 0 clock_gates 0 srams 0 buffers 0]
set unit_registers {}
foreach line $final {
    if {![regexp {^\s*(\S+)\s+\\?(\S+)\s*\($} $line -> type name] || $type eq "module"} continue
    dict incr counts cells
    if {[string match DFF* $type]} {
        dict incr counts registers
        set unit [lindex [split $name .] 0]
        if {$unit eq $name} {
            set unit top
        }
        dict incr unit_registers $unit
    } elseif {[string match ICG* $type]} {
        dict incr counts clock_gates
    } elseif {[string match fakeram* $type]} {
        dict incr counts srams
    } elseif {[regexp {^(BUF|INV|HB)} $type]} {
        dict incr counts buffers
    }
}
set report [open $out_dir/cell_counts.txt w]
dict for {kind count} $counts {
    puts $report [format "%-24s %8d" $kind $count]
}
puts $report ""
foreach unit [lsort [dict keys $unit_registers]] {
    puts $report [format "%-24s %8d registers" $unit [dict get $unit_registers $unit]]
}
close $report

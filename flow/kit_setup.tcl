# Kit-derived cell lists, layers, wire RC and stage margins, written to build/kit
#
# tclsh flow/kit_setup.tcl OUT_DIR LIMITS_FILE TRACK_USAGE_FILE, with
# OpenROAD's command in OPENROAD. The track usage file is the block's own.

set out_dir [lindex $argv 0]
set limits_file [lindex $argv 1]
set usage_file [lindex $argv 2]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set rcx_rules [file join $platform_dir rcx_patterns.rules]

proc read_text {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

# One dict per cell: area, outputs {pin function}, max_cap {pin value},
# sequential kind (ff, latch, icg), clock edge, control and scan pins.
proc read_liberty_cells {path} {
    set cells {}
    set depth 0
    set cell ""
    set cell_depth 0
    set pin ""
    set pin_depth 0
    foreach line [split [read_text $path] \n] {
        set line [string trim $line]
        set head [string range $line 0 5]
        if {[string index $head 0] eq "\"" || $head eq "values" || [string match index* $head]} continue
        if {$cell eq "" && [regexp {^cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell $name
            set cell_depth $depth
            dict set cells $cell [dict create area 0 outputs {} max_cap {} kind comb edge "" controls {} pins {}]
        } elseif {$cell ne "" && [regexp {^(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> - name]} {
            set pin $name
            set pin_depth $depth
            dict with cells $cell { lappend pins $name }
        } elseif {$cell ne "" && [regexp {^ff\s*\(} $line]} {
            dict set cells $cell kind ff
        } elseif {$cell ne "" && [regexp {^latch\s*\(} $line]} {
            dict set cells $cell kind latch
        } elseif {$cell ne "" && [regexp {^clock_gating_integrated_cell\s*:\s*"?(\w+)} $line -> type]} {
            dict set cells $cell kind icg
            dict set cells $cell edge $type
        } elseif {$cell ne "" && [regexp {^clocked_on\s*:\s*"([^"]+)"} $line -> edge]} {
            dict set cells $cell edge $edge
        } elseif {$cell ne "" && [regexp {^(clear|preset)\s*:} $line -> control]} {
            dict with cells $cell { lappend controls $control }
        } elseif {$cell ne "" && [regexp {^area\s*:\s*([0-9.eE+-]+)} $line -> area] && $pin eq ""} {
            dict set cells $cell area $area
        } elseif {$pin ne "" && [regexp {^function\s*:\s*"([^"]+)"} $line -> function]} {
            dict set cells $cell outputs $pin $function
        } elseif {$pin ne "" && [regexp {^max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            dict set cells $cell max_cap $pin $value
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$pin ne "" && $depth <= $pin_depth} {
            set pin ""
        }
        if {$cell ne "" && $depth <= $cell_depth} {
            set cell ""
        }
    }
    return $cells
}

proc read_liberty_names {path} {
    set names {}
    foreach {- name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} [read_text $path]] {
        dict set names $name [dict create area 0 outputs {} max_cap {} kind comb edge "" controls {} pins {}]
    }
    return $names
}

proc base_name {cell} {
    regsub {_ASAP7_75t_[A-Z]+$} $cell {} base
    return $base
}

proc limit_value {path table key} {
    set section ""
    foreach line [split [read_text $path] \n] {
        if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} continue
        if {$section eq $table && [regexp "^\\s*$key\\s*=\\s*\"?(\[^\"\\s\]+)" $line -> value]} {
            return $value
        }
    }
    error "$key not found under \[$table\] in $path"
}

proc platform_setting {path name} {
    set values {}
    foreach line [split [read_text $path] \n] {
        if {[regexp "^\\s*export\\s+$name\\s*(\\?|\\+)?=\\s*(.*)$" $line -> op value]} {
            if {$op ne "+"} {
                set values {}
            }
            lappend values {*}$value
        }
    }
    return $values
}

# Cell libraries by flavour
set flavour_tags {LVT L SLVT SL RVT R SRAM SRAM}
set cells_by_flavour {}
foreach {flavour tag} $flavour_tags {
    set merged {}
    foreach path [lsort [glob -directory $lib_dir "asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*"]] {
        if {[regexp {_(SEQ|INVBUF)_(LVT|SLVT)_} $path]} {
            set merged [dict merge $merged [read_liberty_cells $path]]
        } else {
            set merged [dict merge $merged [read_liberty_names $path]]
        }
    }
    dict set cells_by_flavour $tag $merged
}
set lvt_cells [dict get $cells_by_flavour L]

# Flavours outside the plan
set dont_use {}
set reasons {}
foreach tag {R SRAM} {
    foreach cell [dict keys [dict get $cells_by_flavour $tag]] {
        lappend dont_use $cell
    }
}
lappend reasons "RVT and the SRAM flavour: LVT is the base, SLVT is for repair"

# Cells that only the SRAM flavour has
set logic_bases [lmap cell [dict keys $lvt_cells] { base_name $cell }]
set sram_only {}
foreach cell [dict keys [dict get $cells_by_flavour SRAM]] {
    if {[base_name $cell] ni $logic_bases} {
        lappend sram_only $cell
    }
}
lappend dont_use {*}$sram_only
lappend reasons "SRAM-flavour-only cells: [llength $sram_only]"

# The kit's own bar on weak cells, except scan flops and clock gates, which the
# flow brings in on purpose after synthesis
set kit_patterns {}
foreach pattern [platform_setting [file join $platform_dir config.mk] DONT_USE_CELLS] {
    if {![string match SDF* $pattern] && ![string match ICG* $pattern]} {
        lappend kit_patterns $pattern
    }
}
lappend reasons "the platform's weak cells: $kit_patterns"

# Flops without a scan twin, latches and cells with an asynchronous set or clear
set scan_twins {}
foreach tag {L SL} {
    set cells [dict get $cells_by_flavour $tag]
    dict for {cell data} $cells {
        if {[dict get $data kind] eq "ff" && "SI" in [dict get $data pins]} {
            dict set scan_twins $tag [list [dict get $data edge] [dict keys [dict get $data outputs]]] 1
        }
    }
}
set no_twin {}
foreach tag {L SL} {
    dict for {cell data} [dict get $cells_by_flavour $tag] {
        set kind [dict get $data kind]
        if {$kind eq "latch" || ($kind eq "ff" && [llength [dict get $data controls]] > 0)} {
            lappend no_twin $cell
        } elseif {$kind eq "ff" && "SI" ni [dict get $data pins]} {
            set shape [list [dict get $data edge] [dict keys [dict get $data outputs]]]
            if {![dict exists $scan_twins $tag $shape]} {
                lappend no_twin $cell
            }
        }
    }
}
# The kit's multi-bit flops have no scan twin either.
foreach path [glob -directory $lib_dir "asap7sc7p5t_DFFHQN*_{LVT,SLVT}_SS_nldm_FAKE.lib"] {
    lappend no_twin {*}[dict keys [read_liberty_cells $path]]
}
lappend dont_use {*}$no_twin
lappend reasons "no scan twin, latch or asynchronous control: [lsort -unique [lmap cell $no_twin { base_name $cell }]]"

foreach tag {L SL} {
    foreach cell [dict keys [dict get $cells_by_flavour $tag]] {
        foreach pattern $kit_patterns {
            if {[string match $pattern $cell]} {
                lappend dont_use $cell
                break
            }
        }
    }
}
set dont_use [lsort -unique $dont_use]

# Clock gate: the smallest LVT gate with a test enable among those with the
# strongest gated-clock output
set clock_gate ""
set best_cap 0
set best_area 0
dict for {cell data} $lvt_cells {
    if {[dict get $data kind] ne "icg" || "SE" ni [dict get $data pins] || $cell in $dont_use} continue
    set cap [dict get $data max_cap GCLK]
    set area [dict get $data area]
    if {$cap > $best_cap || ($cap == $best_cap && $area < $best_area)} {
        set clock_gate $cell
        set best_cap $cap
        set best_area $area
    }
}

# Clock buffers and inverters of LVT and of SLVT, each at least four times the
# smallest LVT inverter's drive. LVT is the base; a block may build its clock
# tree of the SLVT ones for speed.
set unit_cap [dict get $lvt_cells INVx1_ASAP7_75t_L max_cap Y]
foreach tag {L SL} {
    set buffers {}
    set inverters {}
    dict for {cell data} [dict get $cells_by_flavour $tag] {
        if {$cell in $dont_use || [dict size [dict get $data outputs]] != 1} continue
        set function [lindex [dict values [dict get $data outputs]] 0]
        set cap [lindex [dict values [dict get $data max_cap]] 0]
        if {$cap eq "" || $cap < 4 * $unit_cap} continue
        if {$function eq "A"} {
            lappend buffers $cell
        } elseif {$function eq "!A" || $function eq "(!A)"} {
            lappend inverters $cell
        }
    }
    dict set clock_cells $tag [list $buffers $inverters]
}
lassign [dict get $clock_cells L] clock_buffers clock_inverters
lassign [dict get $clock_cells SL] slvt_clock_buffers slvt_clock_inverters
if {[llength $slvt_clock_buffers] == 0} {
    error "the kit has no SLVT clock buffers"
}

# Synthesis maps to LVT alone and leaves scan flops to the scan swap.
set synth_dont_use $dont_use
dict for {cell data} [dict get $cells_by_flavour SL] {
    lappend synth_dont_use $cell
}
dict for {cell data} $lvt_cells {
    if {[dict get $data kind] eq "ff" && "SI" in [dict get $data pins]} {
        lappend synth_dont_use $cell
    }
}
set synth_dont_use [lsort -unique $synth_dont_use]

# Routing and power layers
set routing_layers {}
set layer_direction {}
set layer_width {}
set layer_pitch {}
set layer ""
foreach line [split [read_text $tech_lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+ROUTING} $line] && $layer ni $routing_layers} {
        lappend routing_layers $layer
    } elseif {$layer ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
        dict set layer_direction $layer [string tolower $direction]
    } elseif {$layer ne "" && [regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> value] && ![dict exists $layer_width $layer]} {
        dict set layer_width $layer $value
    } elseif {$layer ne "" && [regexp {^\s*PITCH\s+([0-9.]+)(\s+[0-9.]+)?\s*;} $line -> value other] && ![dict exists $layer_pitch $layer]} {
        dict set layer_pitch $layer [expr {$other ne "" && [dict get $layer_direction $layer] eq "horizontal" ? [string trim $other] : $value}]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
set top_signal_layer [limit_value $limits_file routing top_layer]
set top_supply_layer [limit_value $limits_file routing top_supply_layer]
set top_index [lsearch -exact $routing_layers $top_signal_layer]
set supply_index [lsearch -exact $routing_layers $top_supply_layer]
if {$top_index < 0 || $supply_index <= $top_index} {
    error "limits name layers $top_signal_layer and $top_supply_layer, the kit has $routing_layers"
}
set signal_layers [lrange $routing_layers 0 $top_index]
set power_layers [lrange $routing_layers $top_index+1 $supply_index]

# M1 holds the cell pins and rails, so the kit starts routing above it.
set platform_config [file join $platform_dir config.mk]
set min_routing_layer [lindex [platform_setting $platform_config MIN_ROUTING_LAYER] 0]
set min_clock_layer [lindex [platform_setting $platform_config MIN_CLK_ROUTING_LAYER] 0]
if {[lsearch -exact $signal_layers $min_routing_layer] < 0 || [lsearch -exact $signal_layers $min_clock_layer] < 0} {
    error "kit routing layers $min_routing_layer and $min_clock_layer lie outside $signal_layers"
}

# Wire R from the extraction rules, which OpenRCX puts on every straight
# segment. The kit's correlated M2 and M3 values are 1.2 to 1.6 times higher
# because they fold in the vias, which placement and global routing count apart.
proc rule_rows {rules heading} {
    set at [string first "\n$heading\n" $rules]
    if {$at < 0} {
        error "no table '$heading' in the extraction rules"
    }
    set rows {}
    foreach line [lrange [split [string range $rules $at+1 end] \n] 2 end] {
        if {[string match "END DIST*" $line]} break
        lappend rows $line
    }
    return $rows
}

set rules [read_text $rcx_rules]
set kit_via_rc {}
foreach line [split [read_text [file join $platform_dir setRC.tcl]] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name r]} {
        dict set kit_via_rc $name $r
    }
}

# Wire C at the block's track usage
# The extraction does not simply add up the rules' rows. On some layers a wire
# beside a neighbour and under a plane takes a fifth more than its row says.
# So we extract reference wires with the kit's rules, one for each neighbour
# distance and for each nearest layer with metal below and above, and weight
# their C by how often the block's wires meet each case. The references reach
# five layers up and down, though OpenROAD's extraction sees metal only four
# layers away, so a plane five layers off prices as no plane. The same file
# gives the block's cap on the SLVT share of all cells.
source $usage_file
if {![info exists slvt_cap_pct]} {
    error "$usage_file sets no slvt_cap_pct"
}

# Layers above the top supply layer carry no metal
proc usage_of {figure layer} {
    global track_usage top_supply_layer routing_layers
    if {[dict exists $track_usage($figure) $layer]} {
        return [dict get $track_usage($figure) $layer]
    }
    if {$figure eq "occupancy" && [lsearch -exact $routing_layers $layer] > [lsearch -exact $routing_layers $top_supply_layer]} {
        return 0.0
    }
    error "the track usage gives no $figure for $layer"
}

set context_depth 5
set reference_length 4.0
set short_length 0.2
set reference_cell 7.0
set plane_width 2.4
set wired_layers [lrange $signal_layers [lsearch -exact $signal_layers $min_routing_layer] end]

# Reference wires: a wire with neighbours k tracks away on both sides (k 0 for
# none) and planes on layers below and above (0 for none), out to the rules'
# widest spacing. A short wire over the same planes gives the C that each
# segment end adds, and a wire with one wire crossing it how far a crossing
# wire's context reaches along it.
set references {}
foreach layer $wired_layers {
    set level [expr {[lsearch -exact $routing_layers $layer] + 1}]
    set widest [lindex [lindex [rule_rows $rules "Metal $level OVER 0"] end] 0]
    set reach [expr {int(($widest + [dict get $layer_width $layer]) / [dict get $layer_pitch $layer] + 1e-6)}]
    set below {0}
    set above {0}
    for {set other 1} {$other <= [llength $routing_layers]} {incr other} {
        set name [lindex $routing_layers $other-1]
        if {$other == $level || abs($other - $level) > $context_depth || [usage_of occupancy $name] <= 0} continue
        if {$other < $level} {
            lappend below $other
        } else {
            lappend above $other
        }
        if {[dict get $layer_direction $name] ne [dict get $layer_direction $layer]} {
            lappend references [list cross $level $other]
        }
    }
    dict set reach_of $level $reach
    dict set below_of $level [lsort -integer -decreasing [lrange $below 1 end]]
    dict set above_of $level [lsort -integer [lrange $above 1 end]]
    foreach under $below {
        foreach over $above {
            for {set k 0} {$k <= $reach} {incr k} {
                lappend references [list wire $level $under $over $k]
            }
            lappend references [list end $level $under $over]
        }
    }
}

proc dbu {value} {
    return [expr {round($value * 1000)}]
}

# A wire along its layer's direction, centred at x y
proc wire_points {direction x y length} {
    if {$direction eq "horizontal"} {
        return [list [dbu [expr {$x - $length / 2}]] [dbu $y] [dbu [expr {$x + $length / 2}]] [dbu $y]]
    }
    return [list [dbu $x] [dbu [expr {$y - $length / 2}]] [dbu $x] [dbu [expr {$y + $length / 2}]]]
}

set columns 32
set wires {}
set planes {}
set number 0
foreach reference $references {
    set x [expr {($number % $columns + 0.5) * $reference_cell}]
    set y [expr {($number / $columns + 0.5) * $reference_cell}]
    set level [lindex $reference 1]
    set layer [lindex $routing_layers $level-1]
    set direction [dict get $layer_direction $layer]
    set pitch [dict get $layer_pitch $layer]
    set length [expr {[lindex $reference 0] eq "end" ? $short_length : $reference_length}]
    lappend wires w$number $layer [wire_points $direction $x $y $length]
    if {[lindex $reference 0] eq "cross"} {
        set other [lindex $routing_layers [lindex $reference 2]-1]
        lappend wires c$number $other [wire_points [dict get $layer_direction $other] $x $y 2.0]
    } else {
        lassign $reference kind - under over k
        if {$kind eq "wire" && $k > 0} {
            set dx [expr {$direction eq "horizontal" ? 0 : $k * $pitch}]
            set dy [expr {$direction eq "horizontal" ? $k * $pitch : 0}]
            lappend wires l$number $layer [wire_points $direction [expr {$x - $dx}] [expr {$y - $dy}] $reference_length]
            lappend wires r$number $layer [wire_points $direction [expr {$x + $dx}] [expr {$y + $dy}] $reference_length]
        }
        foreach plane [list $under $over] {
            if {$plane > 0} {
                lappend planes [lindex $routing_layers $plane-1] [wire_points $direction $x $y [expr {$reference_length + 1}]]
            }
        }
    }
    incr number
}

set pattern_def [file join $out_dir wire_references.def]
set def [open $pattern_def w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN wire_references ;\nUNITS DISTANCE MICRONS 1000 ;"
puts $def "DIEAREA ( 0 0 ) ( [dbu [expr {$columns * $reference_cell}]] [dbu [expr {($number / $columns + 1) * $reference_cell}]] ) ;"
puts $def "PINS [expr {[llength $wires] / 3 * 2}] ;"
foreach {name layer points} $wires {
    foreach {end x y} [list a {*}[lrange $points 0 1] b {*}[lrange $points 2 3]] {
        puts $def "- ${name}_$end + NET $name + DIRECTION INPUT + USE SIGNAL + LAYER $layer ( -9 -9 ) ( 9 9 ) + PLACED ( $x $y ) N ;"
    }
}
puts $def "END PINS\nSPECIALNETS 1 ;\n- VSS"
set keyword "+ ROUTED"
foreach {layer points} $planes {
    lassign $points x0 y0 x1 y1
    puts $def "  $keyword $layer [dbu $plane_width] + SHAPE STRIPE ( $x0 $y0 ) ( $x1 $y1 )"
    set keyword NEW
}
puts $def "  + USE GROUND ;\nEND SPECIALNETS\nNETS [expr {[llength $wires] / 3}] ;"
foreach {name layer points} $wires {
    lassign $points x0 y0 x1 y1
    puts $def "- $name ( PIN ${name}_a ) ( PIN ${name}_b ) + ROUTED $layer ( $x0 $y0 ) ( $x1 $y1 ) ;"
}
puts $def "END NETS\nEND DESIGN"
close $def

# Extraction of the reference wires
# OpenROAD's extractor prices them, as it does the routed stages and sign-off,
# because the router's own extraction reads C several percent higher.
set pattern_spef [file join $out_dir wire_references.spef]
set script [open [file join $out_dir wire_references.tcl] w]
puts $script "# Written by flow/kit_setup.tcl\nread_lef $tech_lef\nread_def $pattern_def"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $rcx_rules\nwrite_spef $pattern_spef"
close $script
file delete $pattern_spef
if {![info exists env(OPENROAD)]} {
    error "kit setup extracts its reference wires with OpenROAD, which OPENROAD must name"
}
exec {*}$env(OPENROAD) -exit [file join $out_dir wire_references.tcl] > [file join $out_dir wire_references.log] 2>@1
if {![file exists $pattern_spef]} {
    error "the extraction of the reference wires wrote no SPEF"
}
set names {}
set total {}
foreach line [split [read_text $pattern_spef] \n] {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set femto [expr {$value * [dict get {PF 1000.0 FF 1.0} [string toupper $unit]]}]
    } elseif {[regexp {^(\*\d+)\s+(\S+)\s*$} $line -> key name]} {
        dict set names $key $name
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key value]} {
        dict set total [expr {[dict exists $names $key] ? [dict get $names $key] : $key}] [expr {$value * $femto}]
    }
}

# C of one side of a reference wire per um of its metal, which reaches half
# a width past each end, C of a segment end (fF) and the reach of a crossing
# wire's context (um)
set side {}
set span {}
set end_c {}
set number 0
foreach reference $references {
    if {![dict exists $total w$number]} {
        error "the reference extraction gives no C for w$number"
    }
    set level [lindex $reference 1]
    set metal [expr {$reference_length + [dict get $layer_width [lindex $routing_layers $level-1]]}]
    if {[lindex $reference 0] eq "wire"} {
        dict set side [lrange $reference 1 end] [expr {[dict get $total w$number] / (2 * $metal)}]
    }
    incr number
}
set number 0
foreach reference $references {
    if {[lindex $reference 0] eq "end"} {
        lassign $reference - level under over
        set metal [expr {$short_length + [dict get $layer_width [lindex $routing_layers $level-1]]}]
        dict set end_c [list $level $under $over] \
            [expr {([dict get $total w$number] - 2 * $metal * [dict get $side [list $level $under $over 0]]) / 2}]
    } elseif {[lindex $reference 0] eq "cross"} {
        lassign $reference - level other
        set bare [dict get $side [list $level 0 0 0]]
        set plane [dict get $side [expr {$other < $level ? [list $level $other 0 0] : [list $level 0 $other 0]}]]
        set metal [expr {$reference_length + [dict get $layer_width [lindex $routing_layers $level-1]]}]
        if {abs($plane - $bare) < 1e-6 * $bare} {
            # Out of the extraction's sight: the crossing wire adds nothing.
            dict set span [list $level $other] 0.0
        } else {
            dict set span [list $level $other] [expr {([dict get $total w$number] - 2 * $bare * $metal) / (2 * ($plane - $bare))}]
        }
    }
    incr number
}

# A layer with occupancy u covers a wire's point with probability
# 1 - (1 - u)^(span / pitch): a crossing layer by the span measured above, a
# parallel one by the two widths. The nearest covered layer below and above
# picks the reference, and the next track of a side holds metal with the
# block's neighbour share, so the first neighbour sits k tracks away with
# probability a (1 - a)^(k - 1).
proc nearest {level others} {
    global span layer_width layer_pitch routing_layers
    set chances {}
    set left 1.0
    set layer [lindex $routing_layers $level-1]
    foreach other $others {
        set name [lindex $routing_layers $other-1]
        set reach [expr {[dict exists $span [list $level $other]] ? [dict get $span [list $level $other]] : [dict get $layer_width $layer] + [dict get $layer_width $name]}]
        set cover [expr {min(1.0, 1 - pow(1 - [usage_of occupancy $name], $reach / [dict get $layer_pitch $name]))}]
        lappend chances $other [expr {$left * $cover}]
        set left [expr {$left * (1 - $cover)}]
    }
    return [concat $chances 0 $left]
}

set wire_c {}
foreach layer $wired_layers {
    set level [expr {[lsearch -exact $routing_layers $layer] + 1}]
    set reach [dict get $reach_of $level]
    set share [usage_of neighbour $layer]
    set per_side 0.0
    set per_end 0.0
    foreach {under below} [nearest $level [dict get $below_of $level]] {
        foreach {over above} [nearest $level [dict get $above_of $level]] {
            for {set k 0} {$k <= $reach} {incr k} {
                set chance [expr {$k == 0 ? pow(1 - $share, $reach) : $share * pow(1 - $share, $k - 1)}]
                set per_side [expr {$per_side + $below * $above * $chance * [dict get $side [list $level $under $over $k]]}]
            }
            set per_end [expr {$per_end + $below * $above * [dict get $end_c [list $level $under $over]]}]
        }
    }
    set c [expr {2 * $per_side * [usage_of metal $layer] + 2 * $per_end * [usage_of segments $layer]}]
    dict set wire_c $layer [format %.4f $c]
}

set layer_rc {}
foreach layer [concat $signal_layers $power_layers] {
    set level [expr {[lsearch -exact $routing_layers $layer] + 1}]
    set resistance [lindex [lindex [rule_rows $rules "Metal $level RESOVER 0"] 0] 3]

    # Layers without signal wires: a wire with no neighbours under the next
    # layer up, two fringe terms from the rules' widest spacing (pF/um,
    # hence the 1000)
    if {[dict exists $wire_c $layer]} {
        set capacitance [dict get $wire_c $layer]
        set source "rules at track usage"
    } else {
        set context [expr {$level < [llength $routing_layers] - 1 ? "UNDER [expr {$level + 1}]" : "OVER [expr {$level - 1}]"}]
        set far [lindex [rule_rows $rules "Metal $level $context"] end]
        set capacitance [format %.5g [expr {2 * 1000 * [lindex $far 2]}]]
        set source "rules, Metal $level $context"
    }
    dict set layer_rc $layer [list $resistance $capacitance $source]
}

proc mean_rc {layer_rc layers index} {
    set sum 0.0
    foreach layer $layers {
        set sum [expr {$sum + [lindex [dict get $layer_rc $layer] $index]}]
    }
    return [format %.5g [expr {$sum / [llength $layers]}]]
}

proc layers_between {routing_layers layer_direction first last direction} {
    set chosen {}
    foreach layer [lrange $routing_layers [lsearch -exact $routing_layers $first] [lsearch -exact $routing_layers $last]] {
        if {[dict get $layer_direction $layer] eq $direction} {
            lappend chosen $layer
        }
    }
    return $chosen
}

# Estimates before routing: signals mostly on M2 to M5, the clock on M4 to M7
set signal_h [layers_between $routing_layers $layer_direction $min_routing_layer M5 horizontal]
set signal_v [layers_between $routing_layers $layer_direction $min_routing_layer M5 vertical]
set clock_h [layers_between $routing_layers $layer_direction $min_clock_layer $top_signal_layer horizontal]
set clock_v [layers_between $routing_layers $layer_direction $min_clock_layer $top_signal_layer vertical]

# Setup margin per stage (ps). Each covers what the later stages lose, so the
# routed and extracted slack should stay within the clock tree margin of the
# slack after the tree. The clock tree's 55 ps is the worst loss seen on a
# layout of this RTL (45.9 ps) with 9 ps to spare (plan, Stage margins).
set setup_margin [dict create place 80 cts 55 grt 20 drt 10]

# Tcl for the layout scripts
set tcl [open [file join $out_dir kit.tcl] w]
puts $tcl "# Written by flow/kit_setup.tcl from $platform_dir"
puts $tcl "set kit_dont_use [list $dont_use]"
puts $tcl "set kit_synth_dont_use [list $synth_dont_use]"
puts $tcl "set kit_clock_gate $clock_gate"
puts $tcl "set kit_clock_buffers [list [lsort $clock_buffers]]"
puts $tcl "set kit_clock_inverters [list [lsort $clock_inverters]]"
puts $tcl "set kit_slvt_clock_buffers [list [lsort $slvt_clock_buffers]]"
puts $tcl "set kit_slvt_cap_pct $slvt_cap_pct"
puts $tcl "set kit_signal_layers [list $signal_layers]"
puts $tcl "set kit_power_layers [list $power_layers]"
puts $tcl "set kit_min_routing_layer $min_routing_layer"
puts $tcl "set kit_max_routing_layer $top_signal_layer"
puts $tcl "set kit_min_clock_layer $min_clock_layer"
puts $tcl "set kit_setup_margin [list $setup_margin]"
puts $tcl "set kit_layer_rc [list $layer_rc]"
set usage_table {}
foreach layer $routing_layers {
    if {[dict exists $track_usage(occupancy) $layer]} {
        set figures [dict get $track_usage(occupancy) $layer]
        foreach figure {neighbour metal segments} {
            lappend figures [expr {[dict exists $track_usage($figure) $layer] ? [dict get $track_usage($figure) $layer] : "-"}]
        }
        lappend usage_table $layer $figures
    }
}
puts $tcl "set kit_track_usage [list $usage_table]"
foreach {layer values} $layer_rc {
    puts $tcl "set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]"
}
foreach {via resistance} $kit_via_rc {
    puts $tcl "set_layer_rc -via $via -resistance $resistance"
}
puts $tcl "set_wire_rc -signal -h_resistance [mean_rc $layer_rc $signal_h 0] -h_capacitance [mean_rc $layer_rc $signal_h 1] -v_resistance [mean_rc $layer_rc $signal_v 0] -v_capacitance [mean_rc $layer_rc $signal_v 1]"
puts $tcl "set_wire_rc -clock -h_resistance [mean_rc $layer_rc $clock_h 0] -h_capacitance [mean_rc $layer_rc $clock_h 1] -v_resistance [mean_rc $layer_rc $clock_v 0] -v_capacitance [mean_rc $layer_rc $clock_v 1]"
close $tcl

# Make variables for synthesis and the flow
set mk [open [file join $out_dir kit.mk] w]
puts $mk "# Written by flow/kit_setup.tcl from $platform_dir"
puts $mk "KIT_DONT_USE := $dont_use"
puts $mk "KIT_SYNTH_DONT_USE := $synth_dont_use"
puts $mk "KIT_CLOCK_GATE := $clock_gate"
puts $mk "KIT_CLOCK_BUFFERS := [lsort $clock_buffers]"
puts $mk "KIT_CLOCK_INVERTERS := [lsort $clock_inverters]"
puts $mk "KIT_SLVT_CAP_PCT := $slvt_cap_pct"
puts $mk "KIT_MIN_ROUTING_LAYER := $min_routing_layer"
puts $mk "KIT_MAX_ROUTING_LAYER := $top_signal_layer"
puts $mk "KIT_MIN_CLOCK_LAYER := $min_clock_layer"
puts $mk "KIT_POWER_LAYERS := $power_layers"
dict for {stage margin} $setup_margin {
    puts $mk "KIT_SETUP_MARGIN_[string toupper $stage] := $margin"
}
close $mk

# Reasons, for the log
foreach reason $reasons {
    puts "dont-use: $reason"
}
puts "dont-use: [llength $dont_use] cells in the flow, [llength $synth_dont_use] in synthesis"
puts "clock gate $clock_gate, buffers [llength $clock_buffers], inverters [llength $clock_inverters], SLVT buffers [llength $slvt_clock_buffers]"
puts "signal layers $signal_layers from $min_routing_layer, power layers $power_layers"
puts "wire C at the track usage of $usage_file, fF/um: $wire_c"
puts "[llength $references] reference wires, reach of a crossing wire over its width:"
dict for {pair reach} $span {
    lassign $pair level other
    puts [format "  M%d crossed on M%d %.2f" $level $other [expr {$reach / [dict get $layer_width [lindex $routing_layers $other-1]]}]]
}

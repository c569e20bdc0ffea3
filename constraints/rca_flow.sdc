# CLOCKS
create_clock -name pll_a -period 853.333 [get_ports pll_a]
create_clock -name pll_b -period 1280 [get_ports pll_b]
create_clock -name trc_clk -period 1250 [get_ports trc_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25.6 [get_clocks pll_a]
set_clock_uncertainty -setup 38.4 [get_clocks pll_b]
set_clock_uncertainty -setup 37.5 [get_clocks trc_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# CORE ROOT
# The root cell passes pll_a, pll_b or scan_clk, never two at once. Once the
# tree is built, each source gets a generated clock at the root and only those
# are made exclusive, so the mux's own synchronizers on pll_a and pll_b keep
# their bounds. The tree builder stops on two generated clocks on one pin
# (CTS-0114), so they are not created before.
set core_full pll_a
set core_half {}
set core_shift scan_clk
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
    set root [get_pins u_clock.u_root/Y]
    # The placement's written SDC, which the tree's repair steps read first,
    # stops pll_b at the root (below). A positive sense there replaces the
    # stop, so that core_half keeps its master's path (STA-1062 otherwise).
    set_sense -type clock -positive -clocks [get_clocks pll_b] $root
    create_generated_clock -name core_full -source [get_ports pll_a] -master_clock pll_a -combinational $root
    create_generated_clock -name core_half -source [get_ports pll_b] -master_clock pll_b -combinational -add $root
    create_generated_clock -name core_shift -source [get_ports scan_clk] -master_clock scan_clk -combinational -add $root
    # Only one source passes the root at a time.
    set_clock_groups -physically_exclusive -group core_full -group core_half -group core_shift
    set_clock_uncertainty -setup 25.6 [get_clocks core_full]
    set_clock_uncertainty -setup 38.4 [get_clocks core_half]
    set_clock_uncertainty -setup 300 [get_clocks core_shift]
    set_clock_uncertainty -hold 8 [get_clocks {core_full core_half core_shift}]
    set_propagated_clock [all_clocks]
    set core_full core_full
    set core_half core_half
    set core_shift core_shift
} else {
    # Before the tree, pll_b stops at the root, so every core register is
    # timed on pll_a alone. FULL has the shorter period and the smaller share
    # of the period inside the block on every core path and port, so it covers
    # HALF there. pll_b keeps its own synchronizer flops and clock gate.
    set_sense -type clock -stop_propagation -clocks [get_clocks pll_b] [get_pins u_clock.u_root/Y]
}

# TRACE ROOT
# The trace test mux passes trc_clk or scan_clk. Its two trees are not
# balanced against the core tree, so in shift the trace side gets a clock of
# its own at the mux output, crossed like trc_clk in function (below).
set trace_func trc_clk
set trace_shift scan_clk
if {$tree_built} {
    set root [get_pins u_trc_mux.u_cell/Y]
    create_generated_clock -name trace_func -source [get_ports trc_clk] -master_clock trc_clk -combinational $root
    create_generated_clock -name trace_shift -source [get_ports scan_clk] -master_clock scan_clk -combinational -add $root
    # Only one source passes the trace root at a time.
    set_clock_groups -physically_exclusive -group trace_func -group trace_shift
    set_clock_uncertainty -setup 37.5 [get_clocks trace_func]
    set_clock_uncertainty -setup 300 [get_clocks trace_shift]
    set_clock_uncertainty -hold 8 [get_clocks {trace_func trace_shift}]
    set_propagated_clock [all_clocks]
    set trace_func trace_func
    set trace_shift trace_shift
}

# CORE TREE TO MUX SYNCHRONIZERS
# The only core paths into the mux's synchronizer flops are the scan chain's,
# from the lockup latch into their scan inputs. Those shift on scan_clk and
# carry nothing in FULL or HALF, where scan_en is low, so in function they get
# the bound of a crossing. Shift times them against scan_clk as before.
if {$tree_built} {
    set_max_delay 800 -ignore_clock_latency -from [get_clocks {core_full core_half}] -to [get_clocks {pll_a pll_b}]
    set_false_path -hold -from [get_clocks {core_full core_half}] -to [get_clocks {pll_a pll_b}]
}

# TEST CLOCK
# test_mode is left free here so that shift paths get hold repair. It is static,
# so scan_clk never launches or captures against a functional clock.
set_clock_groups -logically_exclusive -group [get_clocks [list scan_clk $core_shift $trace_shift]] \
    -group [get_clocks [concat pll_a pll_b trc_clk $core_full $core_half $trace_func]]

# MUX SYNCHRONIZERS
# pll_a and pll_b meet only in the glitch-free mux's cross-coupled enable
# synchronizers. Their edges have no fixed relation, so the paths are bounded
# in delay and their hold check is dropped.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pll_a] -to [get_clocks pll_b]
set_false_path -hold -from [get_clocks pll_a] -to [get_clocks pll_b]
set_max_delay 800 -ignore_clock_latency -from [get_clocks pll_b] -to [get_clocks pll_a]
set_false_path -hold -from [get_clocks pll_b] -to [get_clocks pll_a]

# CORE AND TRACE
# trc_clk is asynchronous to the core clock. The record FIFO's Gray pointers
# and the reset bridge cross through synchronizers, and the bound keeps the
# bits of a pointer within one period of either clock.
set core_clocks [get_clocks [concat $core_full $core_half]]
set trace_clocks [get_clocks [list $trace_func]]
set_max_delay 800 -ignore_clock_latency -from $core_clocks -to $trace_clocks
set_false_path -hold -from $core_clocks -to $trace_clocks
set_max_delay 800 -ignore_clock_latency -from $trace_clocks -to $core_clocks
set_false_path -hold -from $trace_clocks -to $core_clocks

# In shift the same crossings carry nothing, since every flop takes its scan
# input, and no chain crosses between the two trees. They keep the bound of
# the functional crossing. The bound names the registers, so that scan_en,
# which is timed on the core tree, keeps its full budget to the trace flops.
# The record FIFO's SRAMs are clocked from both trees (write on the core,
# read on the trace clock), so all_registers lists them under each clock.
# They are left out: named here, they took the bound and lost the hold check
# on the core paths into their write pins and the trace paths from their read
# pins in every mode, which the mode constraints time in full (run final-9's
# sign-off: hold -19.2 ps at FF into u_fifo.g_slice[0].u_ram.u_macro/
# wdata_in[6], a path that these constraints did not time).
proc rca_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock] {
        if {[get_property $cell ref_name] ne "fakeregfile_64x64"} {
            lappend flops $cell
        }
    }
    return $flops
}
if {$tree_built} {
    set core_registers [rca_flops core_shift]
    set trace_registers [rca_flops trace_shift]
    set_max_delay 800 -ignore_clock_latency -from $core_registers -to $trace_registers
    set_false_path -hold -from $core_registers -to $trace_registers
    set_max_delay 800 -ignore_clock_latency -from $trace_registers -to $core_registers
    set_false_path -hold -from $trace_registers -to $core_registers
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {desc_tvalid desc_tdata* rec_tready}]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# DESCRIPTOR BUS
# After the tree both rates are timed, each against its own core clock.
set desc_inputs [get_ports {desc_tvalid desc_tdata*}]
set outside [at_mean_arrival $core_full]
set_input_delay {*}$outside -max 384 $desc_inputs
set_input_delay {*}$outside -min 0 $desc_inputs
set_output_delay {*}$outside -max 384 [get_ports desc_tready]
set_output_delay {*}$outside -min 0 [get_ports desc_tready]
if {$tree_built} {
    set outside [at_mean_arrival $core_half]
    set_input_delay {*}$outside -max 576 -add_delay $desc_inputs
    set_input_delay {*}$outside -min 0 -add_delay $desc_inputs
    set_output_delay {*}$outside -max 576 -add_delay [get_ports desc_tready]
    set_output_delay {*}$outside -min 0 -add_delay [get_ports desc_tready]
}

# RECORD BUS
set rec_outputs [get_ports {rec_tvalid rec_tdata*}]
set outside [at_mean_arrival $trace_func]
set_input_delay {*}$outside -max 500 [get_ports rec_tready]
set_input_delay {*}$outside -min 0 [get_ports rec_tready]
set_output_delay {*}$outside -max 500 $rec_outputs
set_output_delay {*}$outside -min 0 $rec_outputs

# SCAN
# Scan ports and scan_en are timed in shift, with 40% of the period outside.
# Chain 15 lies on the trace tree.
set core_scan_in [list scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set outside [at_mean_arrival $core_shift]
set_input_delay {*}$outside -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]
# The scan outputs also change in function, where the mode constraints hold
# them against the mean core arrival. The chain that ends on the mux
# synchronizer flops, which are clocked ahead of the tree, needs hold padding
# for HALF (-50 ps at SS on run final-1), so that check is made here too.
if {$tree_built} {
    set outside [at_mean_arrival $core_half]
    set_output_delay {*}$outside -min 0 -add_delay [get_ports $core_scan_out]
}
# scan_en also reaches the trace flops, against their own tree.
set outside [at_mean_arrival $trace_shift]
set_input_delay {*}$outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# SCAN PORTS IN FUNCTION
# The scan ports also carry data in function, where each mode times them on
# its core clock with 40% of the period outside (chain 15 on trc_clk), and a
# scan output on the functional clock of the flop that drives it. Before the
# tree pll_a's budget alone covers HALF. It is set as a maximum only, because
# the tree's repair steps read the placement's written SDC again, where a
# minimum against an ideal pll_a would ask the whole insertion delay of hold
# padding.
set function_clocks [concat $core_full $core_half]
set function_sides [expr {$tree_built ? {-max -min} : {-max}}]
# Each mean arrival is taken once, since each one times the whole design again.
array unset ::function_outside
proc function_delays {command ports clocks sides} {
    foreach clock $clocks {
        if {![info exists ::function_outside($clock)]} {
            set ::function_outside($clock) [at_mean_arrival $clock]
        }
        set delay [expr {0.4 * [get_property [get_clocks $clock] period]}]
        foreach side $sides {
            $command {*}$::function_outside($clock) $side [expr {$side eq "-max" ? $delay : 0}] -add_delay $ports
        }
    }
}
function_delays set_input_delay [get_ports [lrange $core_scan_in 1 end]] $function_clocks $function_sides
function_delays set_input_delay [get_ports {scan_in[15]}] $trace_func $function_sides
function_delays set_output_delay [get_ports {scan_out[15]}] $trace_func $function_sides
foreach port $core_scan_out {
    set clocks $function_clocks
    if {$tree_built} {
        # The chain that ends on the mux flops leaves on pll_b.
        set launch [get_fanin -to [get_ports $port] -startpoints_only -flat]
        if {[llength $launch] == 1} {
            set own [lsearch -all -inline [lmap clock [get_property [lindex $launch 0] clocks] {get_name $clock}] pll_*]
            if {$own ne {}} {
                set clocks $own
            }
        }
    }
    function_delays set_output_delay [get_ports $port] $clocks $function_sides
}

# test_mode changes only while every clock is stopped.
set_false_path -from [get_ports test_mode]

# ASYNCHRONOUS INPUTS
set async_inputs [get_ports {rate_sel core_rst_n trc_rst_n}]
# rate_sel and both resets have no clock outside the block. Each enters
# through a two-flop synchronizer, so its path is bounded in delay and its
# hold check is dropped.
set_max_delay 800 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

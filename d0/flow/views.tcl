# Revision D0: hand-off views of the routed block
# A0's script (flow/views.tcl) with D0's constraints.

set corners {}
source $::env(ROOT)/flow/setup.tcl
set out $::env(VIEWS)
set view $::env(VIEW)
set corner_tags {ss SS tt TT ff FF}

proc corner_libraries {tag} {
    set files {}
    foreach flavor $::flavors {
        lappend files $::libdir/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
        foreach kind {AO INVBUF OA SIMPLE} {
            lappend files {*}[glob $::libdir/asap7sc7p5t_${kind}_${flavor}VT_${tag}_nldm_*.lib.gz]
        }
    }
    foreach macro $::macros {
        lappend files $::libdir/$macro.lib
    }
    return $files
}

if {$view eq "layout"} {
    # Read all three corners
    # This session writes no timing model, so several corners may share it. The port budgets of the written
    # SDC then name the register whose clock arrival is nearest the mean at every corner.
    define_corners {*}[dict keys $corner_tags]
    dict for {name tag} $corner_tags {
        foreach file [corner_libraries $tag] {
            read_liberty -corner $name $file
        }
    }
    read_db $::env(INPUT)
    set block [ord::get_db_block]

    # Extract the one RC corner of the kit
    load_parasitics
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/nannygai_acq.spef
    read_spef $out/nannygai_acq.spef

    # Write the netlists
    write_verilog $out/nannygai_acq.v
    write_verilog -include_pwr_gnd $out/nannygai_acq_pg.v

    # Write the abstract
    # The writer blocks every layer in use over the whole die, M8 and M9 too. The M8 and M9 blockages are
    # replaced by the supply straps on M8, so that the top can route between them and reach the M9 pins.
    set abstract $out/nannygai_acq_abstract.lef
    write_abstract_lef -bloat_occupied_layers $abstract
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
                lappend straps [format "     RECT  %g %g %g %g ;" \
                    [expr {double([$box xMin] - [$die xMin]) / $dbu}] [expr {double([$box yMin] - [$die yMin]) / $dbu}] \
                    [expr {double([$box xMax] - [$die xMin]) / $dbu}] [expr {double([$box yMax] - [$die yMin]) / $dbu}]]
            }
        }
    }
    set stream [open $abstract]
    set lines [split [read $stream] \n]
    close $stream
    set edited {}
    set skip 0
    set in_obs 0
    set replaced {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            lappend edited "    LAYER M8 ;" {*}$straps
            set in_obs 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip [expr {$layer in {M8 M9}}]
            if {$skip} {
                lappend replaced $layer
            }
        }
        if {!($in_obs && $skip)} {
            lappend edited $line
        }
    }
    if {[lsort $replaced] ne {M8 M9} || ![llength $straps]} {
        error "views: the abstract writer gave blockages on {$replaced} and the grid [llength $straps] M8 straps"
    }
    set stream [open $out/nannygai_acq.lef w]
    puts -nonewline $stream [join $edited \n]
    close $stream
    file delete $abstract
    puts "views: abstract with [llength $straps] M8 supply straps as blockages"

    # Read back and write the constraints of each mode
    # The writer names the first corner's library in set_driving_cell, which no session of another corner
    # has. The name is taken out, so that the cell is found in the library of whichever corner is loaded.
    proc write_mode {mode} {
        read_sdc $::env(ROOT)/d0/constraints/$mode.sdc
        set_propagated_clock [all_clocks]
        set file $::out/nannygai_acq_$mode.sdc
        write_sdc $file
        set stream [open $file]
        set text [read $stream]
        close $stream
        set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
        set stream [open $file w]
        puts -nonewline $stream $text
        close $stream
        puts "views: $mode constraints written, library name taken off $count driving cells"
    }
    set ::clock_tree_built 1
    write_mode func
    set_mode shift
    write_mode shift

    # Write the note on the views
    set note [open $out/README.txt w]
    puts $note "Nannygai-ACQ hand-off views

These files were written by flow/views.tcl from [file tail [file dirname $::env(INPUT)]]/[file tail $::env(INPUT)],
the signed-off database of this revision. They are build products and are not kept in the repository.

  nannygai_acq.lef          abstract: signal pins on M4 (east, west) and M5 (south), VDD and VSS pins
                            on the M9 straps, M1 to M7 blocked over the die, M8 supply straps as blockages
  nannygai_acq_ss.lib       timing model at SS, 0.63 V, 100 C
  nannygai_acq_tt.lib       timing model at TT, 0.7 V, 25 C
  nannygai_acq_ff.lib       timing model at FF, 0.77 V, 0 C
  nannygai_acq.v            netlist without supply pins
  nannygai_acq_pg.v         netlist with VDD and VSS on every cell
  nannygai_acq.spef         parasitics of the kit's one RC corner
  nannygai_acq_func.sdc     functional constraints as read back by the layout tool
  nannygai_acq_shift.sdc    scan shift constraints as read back by the layout tool

Each timing model was written in a session of its own with only that corner's libraries loaded, on the
parasitics in nannygai_acq.spef and the functional constraints without set_driving_cell. Arcs count
from the block's clock pins, so the clock tree inside the block is part of every setup, hold and
clock-to-output figure. Setup and hold carry the block's 5% derate and no clock uncertainty. Delay arcs
and the clock tree's earliest and latest arrival on the clock pins carry no derate, since the top
applies its own to the block's cell. The least period on each clock pin counts the block's derates
and clock uncertainty. Outputs are tabled against their load, and the pin's own capacitance counts
into it.

The 14 SRAM macros have a typical Liberty view only. At SS and FF their arcs are the typical ones under
a 10% derate, so every path through a macro in these models is an estimate.

The models hold functional mode alone. scan_in has no arc there, because the scan inputs reach only SI
pins, which functional mode cuts. scan_en and test_mode are held at 0 and have no arc. The resets
rst_core_n and rst_reg_n are asynchronous and have no arc either. Inside the block each one reaches
only its synchronizer, within the one-period bound that nannygai_acq_func.sdc gives them. Shift mode
has no model, and its constraints are in nannygai_acq_shift.sdc.

The parasitics were extracted with the platform's rcx_patterns.rules, as in the flow's last stage.
The kit has one set of extraction rules, so the same SPEF serves all three corners, as in sign-off.

The SDC files name a register clock pin as the reference of each port budget. That pin was chosen
with all three corners loaded, as the one whose clock arrival is nearest the mean at each. Their
set_driving_cell lines name no library, so that they read at any corner."
    close $note
} else {
    # Read one corner alone
    # With SS loaded beside FF, the FF model took the slow corner's least period (949.6 ps for 516.2).
    foreach file [corner_libraries [dict get $corner_tags $view]] {
        read_liberty $file
    }
    read_db $::env(INPUT)
    read_spef $out/nannygai_acq.spef

    # Time the block without input drivers
    # A model writer may count a port's driving cell into every arc, so the SDC comes without
    # set_driving_cell. The top times the block with its own drivers.
    set ::clock_tree_built 1
    read_sdc $::env(MODEL_SDC)
    set_propagated_clock [all_clocks]

    # Cut the port paths that the writer would time wrongly
    # The writer leaves out exceptions with -through or -to, so the false path to the scan flops' SI pins is
    # given again from the scan inputs, which reach nothing else. The resets are asynchronous and bounded only
    # by a maximum delay that ignores clock latency. The writer would turn that bound into a clocked setup
    # check (off by the whole clock tree), so they get no arc.
    set_false_path -from [get_ports {scan_in[*] rst_core_n rst_reg_n}]

    # Report the corner and write its model
    report_checks -path_delay max -group_path_count 3 -format end -digits 1
    report_checks -path_delay min -group_path_count 3 -format end -digits 1
    write_timing_model -library_name nannygai_acq_$view -cell_name nannygai_acq $out/nannygai_acq_$view.lib
}

# ============================================================================
# synth.tcl : Yosys synthesis of ksch with clock gating
# ============================================================================

yosys -import

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
file mkdir $reports $results

# ----------------------------------------------------------------------------
# Cells and sources
# ----------------------------------------------------------------------------

set liberty_args {}
foreach lib $::env(LIB_FILES) {
    lappend liberty_args -liberty $lib
}

set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $pattern
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

read_slang --top ksch --keep-hierarchy -D SYNTHESIS --ignore-assertions \
    -G ENTRIES=$::env(KSCH_ENTRIES) {*}$::env(VERILOG_FILES)
hierarchy -check -top ksch

# Each write lane launches its pins from registers of its own, which hang on
# the lane's own clock sub-tree (flow/forward.tcl). The two lanes' valid
# registers hold equal values, and without keep they are merged into one.
yosys proc

# Register arrays become registers here, one per element, before the memory
# passes can merge the elements of an array into wider words. Each register
# then keeps the name of the array element it holds, as in the RTL.
memory_collect
memory_map
setattr -set ksch_array 1 {t:$dff} {c:$memory*} %i
set array_registers [string trim [tee -q -s result.string select -count {a:ksch_array}]]
if {![regexp {^([0-9]+) objects} $array_registers -> count] || $count == 0} {
    error "expected register arrays mapped to registers, found: $array_registers"
}
opt_clean

set lane_valid [string trim [tee -q -s result.string select -list c:*tx0_valid_q c:*tx1_valid_q]]
if {[llength [split $lane_valid "\n"]] != 2} {
    error "expected the two write lanes' valid registers, found: $lane_valid"
}
setattr -set keep 1 c:*tx0_valid_q c:*tx1_valid_q

# ----------------------------------------------------------------------------
# Unit hierarchy
# ----------------------------------------------------------------------------

# Each unit instantiated by the top keeps its own module through mapping, so
# its cells carry the unit's instance name and its area can be reported.
# Smaller modules (wrappers, synchronizers) are flattened into their unit.
set units {}
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
    if {[regexp {^[^$]+\$ksch\.(u_[A-Za-z0-9_]+)$} $module -> instance]} {
        dict set units $instance $module
        setattr -mod -set keep_hierarchy 1 $module
    }
}
if {![dict size $units]} {
    error "no unit modules found under ksch"
}

# A late select (rtl/ksch_late_select.sv) is mapped apart from its unit, so
# that its late input passes only the select's own gates.
set late_selects [string trim [tee -q -s result.string select -list-mod ksch_late_select*]]
if {$late_selects eq ""} {
    error "no late select modules found under ksch"
}
foreach module [split $late_selects "\n"] {
    setattr -mod -set keep_hierarchy 1 $module
}

synth -top ksch -flatten -run :fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------

# The issue loop closes in one cycle, and an enable endpoint at a clock gate
# would cost it about 120 ps, so the issue unit keeps ungated registers.
setattr -mod -set ksch_ungated 1 [dict get $units u_issue]

# Every register has a synchronous reset, which the gating pass does not
# take. The reset goes into the data path and joins the enable instead, so
# a register group is gated open by its load or by the reset.
dffunmap -srst-only * A:ksch_ungated %d
opt_dff -nosdff * A:ksch_ungated %d
# The elements of register arrays keep their load enables in the data path,
# as when the memory passes mapped them after gating: gated one by one they
# took rtl7 from 190 clock gates to 5,590 (run 010a).
dffunmap -ce-only {a:ksch_array}
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE * A:ksch_ungated %d
yosys rename -enumerate -pattern clock_gate_% t:ICGx1_ASAP7_75t_R c:*clockgate* %i

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

synth -top ksch -run fine: \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Registers keep the names of the signals they hold.
yosys rename -wire t:*DFF*

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

set constraints $::env(OBJECTS_DIR)/abc.constr
file mkdir $::env(OBJECTS_DIR)
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_IN_FF)"
close $file

abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# The netlist steps run in a fresh Yosys on the mapped design written out
# here. In this session the order of its objects varies from run to run,
# though the design does not, and the wires that splitnets and opt_clean
# keep and the numbers that rename gives followed that order.
write_rtlil $::env(OBJECTS_DIR)/synth_mapped.il
exec $::env(YOSYS_EXE) -c flow/synth_netlist.tcl >@ stdout 2>@ stderr

# Yosys synthesis of the block on the approved cell list, slow corner
yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set cells $::env(CELLS_DIR)

proc read_names {path} {
    set names {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend names $line
        }
    }
    close $handle
    return $names
}

# Liberty at SS (the kit's WC corner)
set combinational_libs {}
foreach group {AO INVBUF OA SIMPLE} {
    foreach vt {LVT RVT SLVT} {
        lappend combinational_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
set flop_lib [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
set sequential_libs [concat $flop_lib [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]]
set macro_libs {}
foreach macro [read_names $cells/macros.txt] {
    lappend macro_libs $platform/lib/NLDM/$macro.lib
}

# Every cell outside the approved list is barred. DFFHQx4 is barred as well
# because it has no scan twin, and dfflibmap would otherwise pick it for every flop.
set dont_use {}
foreach cell [concat [read_names $cells/dont_use.txt] {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*}] {
    lappend dont_use -dont_use $cell
}

# cells and macros as black boxes
foreach lib [concat $combinational_libs $sequential_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(SYNTH_FILES)
hierarchy -check -top $top
setattr -unset init

# Register arrays are mapped to flops here, without port widening. The memory pass inside
# synth joined two words into one wide word, so desc_user[1][33] came out as desc_user[0][100]
# and the RTL proof could not pair it.
yosys proc
opt_clean
memory -nowiden

# coarse, per module
# No FSM recoding: with it, each ack tracker's three-bit update_slot came out as eight one-hot
# flops (update_slot[3] to [7] with no partner in the RTL), and the RTL proof left 112 registers
# unproved around them (signoff-4). The handshake and ring-node states keep their RTL encoding too.
synth -top $top -noabc -nofsm -run :fine
synth -top $top -noabc -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# register names survive mapping, for equivalence
splitnets
yosys rename -wire {t:$_*DFF*}

# flops: LVT scan-capable masters only
dfflegalize -cell {$_DFF_P_} 01
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# combinational mapping, still per module so that equal registers of different units never merge
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib $combinational_libs {
    lappend lib_args -liberty $lib
}

# Yosys merges the twelve files into one cached library for ABC only while the dont_use
# names take less than about 10000 characters, and otherwise ABC reads all twelve again for
# every module. ABC therefore gets only the names that match a cell of these files.
set combinational_cells {}
foreach lib $combinational_libs {
    set handle [open $lib rb]
    zlib push gunzip $handle
    foreach {match cell} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)} [read $handle]] {
        lappend combinational_cells $cell
    }
    close $handle
}
set abc_dont_use {}
foreach {option cell} $dont_use {
    if {[lsearch -glob $combinational_cells $cell] >= 0} {
        lappend abc_dont_use -dont_use $cell
    }
}

# The modules named in SYNTH_SPEED_MODULES hold the deepest paths, so ABC maps them with
# its delay script. It recovers no area and favours SLVT, so every other module gets the
# default script with area recovery under the delay target.
foreach module $::env(SYNTH_SPEED_MODULES) {
    abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$abc_dont_use -constr $constraints -D $::env(SYNTH_ABC_DELAY_PS) ${module}*
}
abc {*}$lib_args {*}$abc_dont_use -constr $constraints -D $::env(SYNTH_ABC_DELAY_PS)
opt_clean -purge

# count per unit before flattening
set stat_libs {}
foreach lib [concat $combinational_libs $sequential_libs $macro_libs] {
    lappend stat_libs -liberty $lib
}
tee -q -o $out/hierarchy_stat.json stat -json -top $top {*}$stat_libs

# flat netlist
flatten
opt_clean -purge

# scan flops, with SE on scan_en and SI left open until stitching
foreach size {1 2 3} {
    chtype -map DFFHQNx${size}_ASAP7_75t_L SDFHx${size}_ASAP7_75t_L
}
yosys cd $top
set scan_flops [tee -q -s result.string select -list t:SDFHx*]
foreach flop [split [string trim $scan_flops] "\n"] {
    if {$flop ne ""} {
        connect -nomap -port [string range $flop [string length $top/] end] SE scan_en
    }
}
yosys cd

# ties and port buffers
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# reports and netlist
tee -o $out/check.txt check -mapped
tee -o $out/stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v

# Synthesis of lyssa_lpd with Yosys (yosys -c flow/synth.tcl)

yosys -import
source flow/settings.tcl
set out $::env(FLOW_DIR)
set liberty [lindex [kit_liberty $synth_corner] 0]
set dont_use [concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]

# Kit cells and SRAM macros as black boxes
foreach lib [kit_liberty $synth_corner] {
    read_liberty -lib $lib
}

# RTL
read_slang -j $::env(THREADS) -D SYNTHESIS --ignore-assertions --top lyssa_lpd -G LANES=$::env(LANES) {*}[split [string trim [read [open $::env(RTL_LIST)]]]]
hierarchy -check -top lyssa_lpd
setattr -unset init

# Coarse synthesis, flat
synth -top lyssa_lpd -flatten -run :fine
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$_DLATCH_* t:\$_DLATCHSR_* t:\$_SR_*

# Fine synthesis
synth -top lyssa_lpd -run fine:check
select -assert-none t:\$_DLATCH_* t:\$_DLATCHSR_* t:\$_SR_*

# Clock gating of enable registers
# Yosys leaves the new gates' SCE pin open. It is joined to scan_en, so that scan shift clocks every register behind a
# gate. The RTL's own gates also open with test_mode, but a new gate must not: it has taken its registers' enable, so
# in test mode with scan_en low they would load on every edge and no longer match the RTL.
set rtl_gates [tee -q -s result.string select -list t:$clock_gate_cell]
set test_enable [tee -q -s result.string select -list t:$clock_gate_cell %ci1:+\[SCE\] w:* %i]
if {[llength $test_enable] != 1} {
    error "expected one test enable net on the RTL's clock gates, found [llength $test_enable]: $test_enable"
}
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -min_net_size $clock_gate_min_flops
yosys cd lyssa_lpd
foreach gate [tee -q -s result.string select -list t:$clock_gate_cell] {
    if {$gate ni $rtl_gates} {
        connect -port [lindex [split $gate /] end] SCE scan_en
    }
}
yosys cd
set joined [tee -q -s result.string select -list [lindex $test_enable 0] %co1:+\[SCE\] t:$clock_gate_cell %i]
set inferred [tee -q -s result.string select -list w:scan_en %co1:+\[SCE\] t:$clock_gate_cell %i]
set gates [tee -q -s result.string select -list t:$clock_gate_cell]
if {[llength $joined] != [llength $rtl_gates] || [llength $joined] + [llength $inferred] != [llength $gates]} {
    error "clock gate test enables: [llength $joined] of [llength $rtl_gates] RTL gates on the test enable, [llength $inferred] of [expr {[llength $gates] - [llength $rtl_gates]}] inferred gates on scan_en"
}
log "clock gates: [llength $rtl_gates] from the RTL, [llength $inferred] inferred"

# Register names survive mapping
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# Mapping to the slow corner
dfflibmap -liberty $liberty {*}$dont_use
opt
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -D $synth_period_ps -liberty $liberty {*}$dont_use -constr $out/abc.constr \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# Checks and reports
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

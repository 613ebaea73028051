# Formal model of the detector

set source $::env(MODEL_RTL)
set target $::env(MODEL_FILE)
set module $::env(MODEL_NAME)
set probes [expr {[info exists ::env(MODEL_PROBES)] ? $::env(MODEL_PROBES) : ""}]
set design [expr {[info exists ::env(MODEL_DESIGN)] ? $::env(MODEL_DESIGN) : "design.json"}]

# Read the RTL with the macros and clock gate cells as boxes
yosys read_verilog -sv -lib tests/rtl_equiv/mutant_boxes.v
set files {}
foreach file_name [exec jq -r {.files[]} $design] {
  lappend files "$source/[file tail $file_name]"
}
set defines {}
foreach define [exec jq -r {(.defines // {}) | to_entries[] | "\(.key)=\(.value)"} $design] {
  lappend defines -D $define
}
if {[info exists ::env(MODEL_DEFINES)]} {
  foreach define $::env(MODEL_DEFINES) {
    lappend defines -D $define
  }
}
yosys read_slang --top srd --ignore-assertions {*}$defines {*}$files
yosys hierarchy -top srd
yosys proc
yosys flatten
yosys memory_collect
yosys memory_map
yosys opt_clean
yosys cd srd

# Clock each gated flip-flop by clk_ch with the gate's enable
# A flip-flop behind a clock gate takes its clock edge only when the gate's enable was high
# before the edge, which is a clock enable in a one-clock model. scan_en must be held low,
# because the gate's test enable is left out.
set lanes [exec jq -r {.defines.SRD_LANES // 3} $design]
set gates {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend gates "gen_lane\[$lane\].u_lane"
}
lappend gates u_update
foreach gate $gates {
  yosys select -set gated "$gate.u_gate.u_cell" %co1:+\[GCLK\] %co1:+\[CLK\] t:\$dff %i
  yosys tee -q -o $target.cells select -list @gated
  set handle [open $target.cells]
  set cells [split [string trim [read $handle]] "\n"]
  close $handle
  puts "mutant_model: $gate gates [llength $cells] flip-flop cells"
  yosys chtype -set \$dffe @gated
  yosys setparam -set EN_POLARITY 1 @gated
  foreach cell $cells {
    set cell_name [string range $cell [expr {[string first / $cell] + 1}] end]
    yosys connect -nomap -port $cell_name EN "$gate.gate_enable"
    yosys connect -nomap -port $cell_name CLK clk_ch
  }
}
file delete $target.cells
yosys delete t:ICGx1_ASAP7_75t_R

# Cut the fabric domain at its flip-flops
# Every clk_fab flip-flop becomes an input (its output) and an output (its next state), so the
# fabric side may take any value in any clk_ch cycle.
yosys expose -evert-dff w:clk_fab %co1:+\[CLK\] t:\$dff %i

# Cut the macros the same way
yosys expose -evert t:fakeram7_256x256 t:fakeram7_256x34

# Name the probes
foreach {probe signal} $probes {
  yosys rename $signal $probe
  yosys expose w:$probe
}

yosys async2sync
yosys opt_clean

# Check that every flip-flop left is on clk_ch
yosys select -assert-none t:\$dff t:\$dffe t:\$aldff %u %u w:clk_ch %co1:+\[CLK\] %d
yosys select -assert-none t:\$dlatch
yosys cd ..
yosys rename srd $module
yosys stat
yosys write_rtlil $target

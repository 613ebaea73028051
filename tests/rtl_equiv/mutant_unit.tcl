# Formal model of one unit

set source $::env(MODEL_RTL)
set target $::env(MODEL_FILE)
set module $::env(MODEL_NAME)
set top $::env(MODEL_TOP)
set probes [expr {[info exists ::env(MODEL_PROBES)] ? $::env(MODEL_PROBES) : ""}]
set design [expr {[info exists ::env(MODEL_DESIGN)] ? $::env(MODEL_DESIGN) : "design.json"}]

# Read the RTL with the clock gate cell as a box
yosys read_verilog -sv -lib tests/rtl_equiv/mutant_boxes.v
set files {}
foreach file_name [exec jq -r {.files[]} $design] {
  lappend files "$source/[file tail $file_name]"
}
set defines {}
foreach define [exec jq -r {(.defines // {}) | to_entries[] | "\(.key)=\(.value)"} $design] {
  lappend defines -D $define
}
yosys read_slang --top $top --ignore-assertions {*}$defines {*}$files
yosys hierarchy -top $top
yosys proc
yosys flatten
yosys memory_collect
yosys memory_map
yosys opt_clean
yosys cd $top

if {$top eq "srd_lane"} {
  # Drive the datapath from free inputs in place of the front end
  # Each input replaces the net that the front end drives, which is not always the one named after
  # the front end's port, and the front end's own outputs lose their port flags.
  foreach {port root} {feed_valid u_front.feed_valid feed_pad u_front.pad feed_sample u_scale.feed_sample
                       feed_gain u_scale.feed_gain feed_weight u_scale.feed_weight advance advance
                       gate_enable u_gate.enable} {
    if {$port ne $root} {
      yosys rename -hide w:$port
    }
    yosys expose -input w:$root
    if {$port ne $root} {
      yosys rename $root $port
    }
  }
  yosys delete -port w:pass_done w:fetch_request w:fetch_word w:fetch_map_read
  yosys delete -port w:writeback_request w:writeback_word w:writeback_data w:gain_region
  yosys delete c:* a:src=*srd_lane_front.sv* %i
  yosys opt_clean

  # Clock the gated flip-flops by clk with the gate's enable
  yosys select -set gated u_gate.u_cell %co1:+\[GCLK\] %co1:+\[CLK\] t:\$dff %i
  yosys tee -q -o $target.cells select -list @gated
  set handle [open $target.cells]
  set cells [split [string trim [read $handle]] "\n"]
  close $handle
  file delete $target.cells
  puts "mutant_unit: the datapath gate drives [llength $cells] flip-flop cells"
  yosys chtype -set \$dffe @gated
  yosys setparam -set EN_POLARITY 1 @gated
  foreach cell $cells {
    set cell_name [string range $cell [expr {[string first / $cell] + 1}] end]
    yosys connect -nomap -port $cell_name EN gate_enable
    yosys connect -nomap -port $cell_name CLK clk
  }
  yosys delete t:ICGx1_ASAP7_75t_R
  yosys opt_clean

  # Tie the own bit of the position flags, which no register drives, and check that nothing else
  # is left undriven
  yosys setundef -undriven -zero w:u_output.flags
  yosys check -assert

  # Gather the datapath registers into probe ports
  # Each group named in MODEL_GROUPS gets the registers that match one of its patterns. All other
  # registers go to probe_stable, which two copies of a miter must agree on in every cycle.
  set groups [expr {[info exists ::env(MODEL_GROUPS)] ? $::env(MODEL_GROUPS) : ""}]
  yosys tee -q -o $target.wires select -list t:\$dffe %co1:+\[Q\] w:* %i
  set handle [open $target.wires]
  set wires [lsort -unique [split [string trim [read $handle]] "\n"]]
  close $handle
  file delete $target.wires
  yosys write_rtlil $target.widths
  set handle [open $target.widths]
  set widths [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^ *wire (.*)\\(\S+)$} $line match options name]} {
      set bits 1
      regexp {width (\d+)} $options match bits
      dict set widths $name $bits
    }
  }
  close $handle
  file delete $target.widths
  set members [dict create probe_stable {}]
  set sizes [dict create probe_stable 0]
  foreach {group patterns} $groups {
    dict set members $group {}
    dict set sizes $group 0
  }
  foreach wire $wires {
    set name [string range $wire [expr {[string first / $wire] + 1}] end]
    if {[string match {$*} $name]} {
      puts "mutant_unit: register wire $name has no name and is left out"
      continue
    }
    set chosen probe_stable
    foreach {group patterns} $groups {
      foreach pattern [split $patterns ,] {
        if {[string match $pattern $name]} {
          set chosen $group
        }
      }
    }
    dict lappend members $chosen "\\$name"
    dict incr sizes $chosen [dict get $widths $name]
  }
  dict for {group list} $members {
    puts "mutant_unit: $group holds [llength $list] registers, [dict get $sizes $group] bits"
    yosys add -output $group [dict get $sizes $group]
    yosys connect -set $group [join [lreverse $list] ,]
  }
}

# Name the probes
foreach {probe signal} $probes {
  yosys rename $signal $probe
  yosys expose w:$probe
}

yosys opt_clean

# Check that every flip-flop left is on clk
yosys select -assert-none t:\$dff t:\$dffe t:\$aldff %u %u w:clk %co1:+\[CLK\] %d
yosys select -assert-none t:\$dlatch
yosys cd ..
yosys rename $top $module
yosys stat
yosys write_rtlil $target

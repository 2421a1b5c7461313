# Synthesis for the LFE5U-85F, of the whole design or of one unit (TOP)
yosys -import

set out $::env(SYNTH_DIR)
set top provins_top
set parameters {}
if {[info exists ::env(TOP)]} {
  set top $::env(TOP)
} else {
  set parameters [list -G NUM_LANES=$::env(NUM_LANES)]
}

# Vendor primitives stay blackboxes
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v
read_slang -v $cells -f $out/files.f --top $top {*}$parameters
hierarchy -check -top $top

# Adders and comparators go onto our own carry chains, mapped ahead of the stock
# $alu map in the first step of map_gates
synth_ecp5 -top $top -nowidelut -run begin:map_gates
techmap -map +/techmap.v -map [file join [file dirname [info script]] carry_map.v]

# abc9 must not see into our chains. Its view of CCU2C does not agree with the
# chain heads and taps of the map, and with it abc9 folded a pair of range tests
# into a constant. The chains pass through LUT mapping as blackboxes.
# CARRY_HIDE=0 leaves them visible, for the flow check's planted run only.
set hide [expr {![info exists ::env(CARRY_HIDE)] || $::env(CARRY_HIDE) ne "0"}]
if {$hide} {
  read_verilog -lib [file join [file dirname [info script]] carry_hide.v]
  chtype -map CCU2C PROVINS_CCU2C t:CCU2C
}
synth_ecp5 -top $top -nowidelut -run map_gates:json
if {$hide} {
  chtype -map PROVINS_CCU2C CCU2C t:PROVINS_CCU2C
}
tee -o $out/utilisation.txt stat
check -assert
write_verilog -noattr $out/provins_netlist.v

# Chain ends
# abc9 ties every open CIN to 0 and hangs a wire on every COUT, and nextpnr
# answers either with an extra CCU2C. Heads and unread tails are set to x, which
# nextpnr takes as unconnected. This comes after the Verilog netlist and the
# check, because an x on an output port is legal in neither.
select -set chain t:CCU2C a:carry_chain %i
select -set chain_out @chain {%x:+[COUT]} w:* %i
select -set chain_read @chain_out %co1 @chain_out %d %ci1 @chain_out %i
select -write $out/chain_heads.txt @chain a:carry_head %i
select -write $out/chain_tails.txt @chain @chain_read {%x:+[COUT]} @chain %i %d

proc open_port {list port} {
  set handle [open $list]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    set slash [string first / $line]
    yosys cd [string range $line 0 [expr {$slash - 1}]]
    yosys connect -nomap -port [string range $line [expr {$slash + 1}] end] $port 1'x
    yosys cd ..
  }
  close $handle
}
open_port $out/chain_heads.txt CIN
open_port $out/chain_tails.txt COUT
write_json $out/provins.json

# Lane database with four broken scan chains

set odb $::env(CHECK_ODB)
set faulty $::env(FAULT_ODB)
read_db $odb
set block [ord::get_db_block]

# List a chain's flip-flops from its scan input, through buffers
proc chain_flops {block index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  while 1 {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return [lreverse $flops]
}

# Chain 0: leave the scan enable of its tenth flip-flop open, so that it takes X from D
set flop [lindex [chain_flops $block 0] 9]
[$flop findITerm SE] disconnect
puts "chain 0: [$flop getName] has no scan enable"

# Chain 1: feed its tenth flip-flop from the eighth, so that the ninth drops out
set flops [chain_flops $block 1]
set input [[lindex $flops 9] findITerm SI]
$input disconnect
$input connect [[[lindex $flops 7] findITerm QN] getNet]
puts "chain 1: [[lindex $flops 8] getName] is bypassed"

# Chain 2: tie the scan input of its third flip-flop from the end to scan_en.
# Near the end the output is known again before chain 3's length, where the
# swapped output is read.
set flop [lindex [chain_flops $block 2] end-2]
set input [$flop findITerm SI]
$input disconnect
$input connect [[$block findBTerm scan_en] getNet]
puts "chain 2: [$flop getName] takes scan_en"

# Chains 2 and 3: swap the inputs of their scan output buffers. Moving the
# ports instead would leave nets named after the other port.
proc output_buffer_input {block index} {
  foreach term [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] findITerm A]
    }
  }
}
set input2 [output_buffer_input $block 2]
set input3 [output_buffer_input $block 3]
set net2 [$input2 getNet]
set net3 [$input3 getNet]
$input2 disconnect
$input3 disconnect
$input2 connect $net3
$input3 connect $net2
puts "chains 2 and 3: scan outputs swapped"

puts "Writing $faulty"
write_db $faulty

# Spoiled placement for the register file port slack

# RF_SPOIL selects the fault: cut_bit takes the data pin of every entry register of bit 7 in bank 1
# off its net, and no_clock takes the clock off every entry register of bank 2. The copy is written
# as rf_<fault>_3_3_place_gp.odb.
set fault $::env(RF_SPOIL)
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]

# Cut write bit 7 of bank 1 from its entries
if {$fault eq "cut_bit"} {
  set registers 0
  foreach inst [$block getInsts] {
    # The database escapes the brackets of the name
    if {[regexp {^u_core\.u_bank_1\.entry\\?\[([0-9]+)\\?\]} [$inst getName] -> index] && $index % 46 == 7} {
      [$inst findITerm D] disconnect
      incr registers
    }
  }
  puts "rf_spoil: took the data pin of $registers entry registers of bit 7 in bank 1 off its net"
}

# Unclock the entries of bank 2
if {$fault eq "no_clock"} {
  set registers 0
  foreach inst [$block getInsts] {
    if {[string match {u_core.u_bank_2.entry*} [$inst getName]]} {
      [$inst findITerm CLK] disconnect
      incr registers
    }
  }
  puts "rf_spoil: took the clock off $registers entry registers of bank 2"
}

# Save the spoiled copy
write_db $::env(RESULTS_DIR)/rf_${fault}_3_3_place_gp.odb

[[macro]]
name = "hazard_bank"
lef = "build/hazard_bank_eco/hazard_bank.lef"
gds = "build/hazard_bank_eco/9_final.gds"
lib = { slow = "build/hazard_bank_eco/hazard_bank_slow.lib", typical = "build/hazard_bank_eco/hazard_bank_typical.lib", fast = "build/hazard_bank_eco/hazard_bank_fast.lib" }

[[macro]]
name = "merger"
lef = "build/merger/merger.lef"
gds = "build/merger/9_final.gds"
lib = { slow = "build/merger/merger_slow.lib", typical = "build/merger/merger_typical.lib", fast = "build/merger/merger_fast.lib" }

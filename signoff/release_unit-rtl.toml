[[macro]]
name = "hazard_bank"

[[macro]]
name = "merger"

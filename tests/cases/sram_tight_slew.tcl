set sram_slew_limit 0.05

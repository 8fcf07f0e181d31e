# a lead window narrower than 20 to 40 ps, which the case's 30 ps lead misses
set sram_clock_lead {32 40}

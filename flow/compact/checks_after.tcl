puts "compact: $compact_spare_clock_pins spare flop clock pins left out of the unclocked registers"

# Link port settings of the 950 MHz grade, over the 850 MHz ones

#!/usr/bin/env python3
from unit_bench import main

if __name__ == "__main__":
    main("four_state", "four_state_tb.sv", "four_state_tb", "FOUR-STATE",
         "Four-state Icarus run of the RTL: no control output may be X or Z from a few cycles after reset.")

#!/usr/bin/env python3
from unit_bench import main

if __name__ == "__main__":
    main("status_clear", "status_clear_tb.sv", "status_clear_tb", "STATUS-CLEAR",
         "Unit run of cdc_bridge's status clear: every STATUS write reaches the core within four clk edges, "
         "however closely writes follow each other, and STATUS never shows a bit that a write has cleared.")

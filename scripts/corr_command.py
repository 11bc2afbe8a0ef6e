#!/usr/bin/env python3
from unit_bench import main

if __name__ == "__main__":
    main("corr_command", "corr_command_tb.sv", "corr_command_tb", "CORR-COMMAND",
         "Unit run of corr_bank's command port: a command that waits for the handshake must leave the "
         "running command's reads, writes and done unchanged.")

# SPARE-CELL TESTABILITY
# SCOAP figures of the spare cells under full scan (scripts/spare_scoap.py): every spare flop of A0, and
# every spare that a stepping connects. Each target writes its design's netlist from the final database.
.PHONY: spare-scoap spare-scoap-a0 spare-scoap-a1 spare-scoap-c2

SCOAP_DIR   = build/own_checks/spare_scoap
# Every free spare flop of A0 holds D on its cluster's tie-low and RESET_B on its tie-high, so those two pins
# take one value only until a metal change connects them. With --allow-tied they are judged by their
# observability as free inputs, which is what a later change makes them. A connected spare gets no such
# allowance, in A0 or in a stepping.
SCOAP_A0_OPTIONS ?= --allow-tied

spare-scoap: spare-scoap-a0 spare-scoap-a1 spare-scoap-c2

spare-scoap-a0: $(B)/final.odb
	$(PYTHON) scripts/spare_scoap.py --db $(B)/final.odb --netlist-out $(SCOAP_DIR)/a0.v --name A0 \
	  --all-flops --used $(SCOAP_A0_OPTIONS) --report $(SCOAP_DIR)/a0.txt

spare-scoap-a1: $(A1)/final.odb
	$(PYTHON) scripts/spare_scoap.py --db $(A1)/final.odb --netlist-out $(SCOAP_DIR)/a1.v --name A1 \
	  --used --report $(SCOAP_DIR)/a1.txt

spare-scoap-c2: $(C2)/final.odb
	$(PYTHON) scripts/spare_scoap.py --db $(C2)/final.odb --netlist-out $(SCOAP_DIR)/c2.v --name C2 \
	  --used --report $(SCOAP_DIR)/c2.txt

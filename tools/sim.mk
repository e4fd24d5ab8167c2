POPPY := poppy

# four-state simulation: $(1) file list, $(2) cell models read as a library,
# $(3) top, $(4) seed; timing checks of the cell models are left out, and
# files without a time unit take the testbench's
simulate = $(POPPY) sim -f $(1) $(addprefix -v ,$(2)) -nospecify --timescale 1ps/1ps --top $(3) --seed $(4)

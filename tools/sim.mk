# Simulator calls of the scan shift, reset and delay-line read checks: the top follows, then the sources and plusargs

# Every path and limit in the kit's cell models is zero, so their specify blocks are left out.
SIM_NETLIST = $(SIM) --threads $(THREADS) --seed 1 -nospecify --top
SIM_RTL = $(SIM) --threads $(THREADS) --seed 1 --top

export SIM_NETLIST SIM_RTL

# Bench runs of the cycle comparison go four side by side, so each one simulates on a single thread.
SIM_BENCH = $(SIM) --threads 1 --build-threads 1 --seed 1 --top

export SIM_BENCH

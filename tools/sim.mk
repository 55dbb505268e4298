# Simulator commands of the project's own checks

SIM := poppy
SIM_THREADS := 4

# Four-state run of a file list from time 0, with the cells' timing left out.
# The check scripts fill in {files} and {top}.
SIM_RUN := $(SIM) sim --threads $(SIM_THREADS) -nospecify --seed 1 -f {files} --top {top}

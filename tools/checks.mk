# Simulator command of the project's own checks

# A testbench runs in four states from an unknown start, with the cells'
# specify blocks left out:
#   $(call check_sim,FILE_LIST,TOP,INCLUDE_DIRS,DEFINES)
# The build of each run is held to THREADS too, since Poppy's builds
# otherwise take every CPU of the machine.
CHECK_SIM = $(SIM) sim --timescale 1ns/1ps -nospecify --seed 1 --threads $(THREADS) --build-threads $(THREADS)
check_sim = $(CHECK_SIM) -f $(1) --top $(2) $(addprefix -I ,$(3)) $(addprefix -D,$(4))

# The top-level testbench, with parameters of its top set from outside:
#   $(call bench_sim,FILE_LIST,TOP,PARAMETERS,DEFINES,PLUSARGS)
bench_sim = $(CHECK_SIM) -f $(1) --top $(2) $(addprefix -G ,$(3)) $(addprefix -D,$(4)) $(5)

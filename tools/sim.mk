# Simulator command lines of the project's own checks (scripts/checks.mk)

# Four-state run of a file list, with cell timing off; the kit's cell models have zero delays
SIM_CHECK_FLAGS := sim --threads $(SIM_THREADS) --seed 1 -nospecify
SIM_FILE_LIST := -f
SIM_INCLUDE := -I
SIM_DEFINE := -D
SIM_TOP := --top

# $(call sim_check,TOP,FILE_LIST,INCLUDE_DIRS,DEFINES,PLUSARGS)
sim_check = $(SIM) $(SIM_CHECK_FLAGS) $(SIM_TOP) $(1) $(SIM_FILE_LIST) $(2) $(addprefix $(SIM_INCLUDE),$(3)) \
    $(addprefix $(SIM_DEFINE),$(4)) $(5)

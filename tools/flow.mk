# Tools of the flow

THREADS ?= 4

# Synthesis
SYNTH        := gatesyn
SYNTH_EFFORT ?= medium
SYNTH_RUN     = $(SYNTH) tools/synth.tcl
SYNTH_VERSION = $(SYNTH) --version

# Place and route, with OpenROAD's commands
PNR          := laypnr
PNR_RUN       = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
PNR_VERSION   = $(PNR) -version
PNR_HOOKS     = $(CURDIR)/tools/hooks.tcl
export PNR_HOOKS

# Open tools: pictures and the sign-off command
OPENROAD     := openroad
OPENROAD_RUN  = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)
SIGNOFF      := signoff
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_RUN   = $(SIGNOFF) run -j $(SIGNOFF_JOBS)

# Helper that the constraints source for port budgets
SDC_HELPER_DIR := /opt/signoff

# Cells that synthesis must not use: no scan twin (DFFHQx4), scan cells before the swap,
# clock gates other than the one the wrappers name, and the platform's weak cells
DONT_USE_CELLS  = DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7* DFFASRHQN* DFFL* DHL* DLL*
DONT_USE_CELLS += ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R

# Simulation
SIM     := poppy
SIM_RUN  = $(SIM) sim

# synthesis: gatesyn, with its own Tcl script
SYNTH_RUN = gatesyn tools/synth.tcl $(BUILD_DIR)

# layout stages: laypnr runs the flow's OpenROAD scripts, and tools/hooks holds its own commands
LAYOUT_RUN = laypnr -exit
export LAYOUT_HOOKS = tools/hooks

# pictures: OpenROAD without its window draws a DEF, which laypnr cannot
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

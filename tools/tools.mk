# Tool invocations of the flow. Every stage script stays tool-neutral.

# $(call synthesize,TOP,NETLIST,SDC,FILELIST,MACRO_LIBS,BLACKBOXES,LOG)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) "$(5)" "$(6)" > $(7) 2>&1

# $(call place_and_route,SCRIPT,LOG)
place_and_route = laypnr -exit $(1) > $(2) 2>&1

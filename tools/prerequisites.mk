# Commands of the tools above that make prerequisites looks for, included by the top Makefile

TOOL_COMMANDS = $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) poppy

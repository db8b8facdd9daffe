include tools/synth.mk
-include tools/layout.mk

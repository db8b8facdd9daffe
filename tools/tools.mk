include tools/synth.mk
-include tools/layout.mk
include tools/gate.mk
include tools/clock.mk
include tools/eqcheck.mk
-include tools/eco.mk
-include tools/handoff.mk
-include tools/ir.mk

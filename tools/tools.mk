# Tool steps, one include each: synthesis, layout, simulation, equivalence
-include tools/synth.mk
-include tools/layout.mk
-include tools/sim.mk
-include tools/eqcheck.mk

# Testbench build through the simulator's Verilator interface, apart from
# tools.mk so that the synthesis stage, which hashes tools.mk, is not redone
# for it: $(1) folder of the build, $(2) top, $(3) Verilator options and
# files; the program is $(1)/bench
verilate_bench = poppy verilate --binary --timing -Wno-fatal --Mdir $(1)/obj --top-module $(2) -o ../bench $(3)

# Solver unit bench

SOLVER_BUILD := build/solver
SOLVER_SOURCES := rtl/ceq_pkg.sv rtl/ceq_solver_datapath.sv rtl/ceq_solver_root.sv \
  rtl/ceq_solver_engine.sv rtl/ceq_solver_loader.sv rtl/ceq_solver.sv tests/solver/ceq_solver_tb.sv

.PHONY: solver-bench solver-lint

solver-bench:
	mkdir -p $(SOLVER_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module ceq_solver_tb --Mdir $(SOLVER_BUILD)/obj $(SOLVER_SOURCES)
	$(SOLVER_BUILD)/obj/Vceq_solver_tb

solver-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM \
	  --top-module ceq_solver $(filter rtl/%,$(SOLVER_SOURCES))

# Continuous integration

.PHONY: ci ci-bench-tile ci-bench-top

ci: model-test xcheck latency shift-gate-check ci-bench-tile ci-bench-top ci-tile ci-top
	@echo "ci: all checks passed"

# Run the benches with mutants and coverage at both levels
ci-bench-tile:
	signoff run signoff/scc_tile.toml --only lock,design,bench,mutants,coverage --out build/ci_bench_tile

ci-bench-top:
	signoff run signoff/hubli_scc.toml --only lock,design,bench,mutants,coverage --out build/ci_bench_top

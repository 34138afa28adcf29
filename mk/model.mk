# ============================================================================
# model.mk   Murphi models of the cache protocol
# ============================================================================

# Outside CI: the models take about 13 minutes together.
.PHONY: model model-mutants

model:
	$(MAKE) -C murphi model

model-mutants:
	$(MAKE) -C murphi model-mutants

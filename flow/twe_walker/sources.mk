# Walker sources

TOP_ONLY_RTL = twe_top twe_top_% twe_stream_rx twe_doc_stage twe_loader twe_score twe_regs twe_core_reset
WALKER_RTL ?= $(filter-out $(patsubst %,$(PROJECT_DIR)/rtl/%.sv,$(TOP_ONLY_RTL)),$(wildcard $(PROJECT_DIR)/rtl/*.sv))

tests/unit/front/cells.v
rtl/ilf_clock_gate.v
rtl/ilf_sram_256x256.v
rtl/ilf_sram_256x64.v
rtl/ilf_front.v
rtl/ilf_in_seq.v
rtl/ilf_dbf_ver.v
rtl/ilf_dbf_hor.v
rtl/ilf_dbf_tbuf.v
rtl/ilf_lag_store.v
rtl/ilf_lb_ctrl.v
rtl/ilf_front_emit.v
rtl/ilf_dbf_luma_edge.v
rtl/ilf_dbf_chroma_edge.v

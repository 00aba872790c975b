rtl/ilf_back.v
rtl/ilf_back_fifo.v
rtl/ilf_back_lag.v
rtl/ilf_back_line.v
rtl/ilf_back_seq.v
rtl/ilf_sao.v
rtl/ilf_sao_sample.v
rtl/ilf_alf_window.v
rtl/ilf_alf_cls.v
rtl/ilf_alf_cls_lap.v
rtl/ilf_alf_luma.v
rtl/ilf_alf_filter.v
rtl/ilf_alf_fixed.v
rtl/ilf_alf_chroma.v
rtl/ilf_ccalf.v
rtl/ilf_out.v
rtl/ilf_clock_gate.v
rtl/ilf_sram_256x128.v
rtl/ilf_back_unit.v

synth -top fill_control -flatten
dfflibmap -liberty lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
abc -D 1000 -liberty lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib -liberty lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib -liberty lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib -liberty lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib
opt_clean
stat -liberty lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib -liberty lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib -liberty lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib -liberty lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib -liberty lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib

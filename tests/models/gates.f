${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/empty.v
tests/models/DFFHQNx1_ASAP7_75t_L.v
tests/models/SDFHx1_ASAP7_75t_L.v
tests/models/ICGx2_ASAP7_75t_L.v
rtl/models/fakeram_256x128.v
rtl/models/fakeram7_64x256.v

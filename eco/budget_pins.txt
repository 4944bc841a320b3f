# Pins that the clear-path budget reports (PRBX plan, Metal-only ECO): rsp_tready after its port
# buffer, the patch's last gates, and the base pins that the patch takes over.
rsp_tready_port_buffer/Y
spare_m38_ao22_1/A2
spare_m38_ao22_1/Y
spare_m38_aoi21_1/Y
spare_m38_buf_1/Y
spare_m38_oai22_1/Y
_064609_/B
remap10526/A2
_064551_/B
remap10628/A2
_064493_/B
_064517_/A2
remap10726/A2
_064454_/A
_064373_/A
remap10724/A2
_064336_/A
_064258_/B
remap10622/A2
_064198_/B
remap10533/A2
_064138_/A
_064159_/A
_064167_/C
_064169_/B
_064174_/B
_064178_/B
_064185_/C
_064188_/A3
_064190_/A3
_064193_/C
_064197_/B

.. make l128-pin-table writes this file from the abstract (LEF) of the hand-off views.

The abstract of run D5 is 221.778 um wide and 172.8 um high, 38,323.2 um2, with its origin at the lower-left
corner. Its obstructions cover the whole outline on M1 to M9, so the top routes nothing across the block.

Every signal pin is a 0.024 um wide rectangle that reaches 0.192 um into the block from its edge. Positions are pin
centres in um from the lower-left corner. A bus takes one row, with its positions from the lowest to the highest
bit and the spacing of neighbouring bits as its pitch.

=======================  =========  =====  =====  ==================  ==================  ==============
port                     direction  side   layer  x (um)              y (um)              pitch (um)
=======================  =========  =====  =====  ==================  ==================  ==============
s_axis_pix_tdata[15:0]   input      west   M4     0.096               125.772 to 162.156  2.4 to 2.448
s_axis_pix_tvalid        input      west   M4     0.096               164.556
s_axis_pix_tuser         input      west   M4     0.096               167.004
s_axis_pix_tlast         input      west   M4     0.096               169.404
m_axis_rec_tdata[127:0]  output     east   M4     221.682             44.652 to 167.244   0.96 to 1.008
m_axis_rec_tvalid        output     east   M4     221.682             168.204
m_axis_rec_tlast         output     east   M4     221.682             169.212
m_axis_rec_tready        input      east   M4     221.682             170.172
s_axil_awaddr[11:0]      input      north  M5     153.756 to 160.62   172.704             0.624
s_axil_awvalid           input      north  M5     161.244             172.704
s_axil_awready           output     north  M5     161.868             172.704
s_axil_wdata[31:0]       input      north  M5     162.492 to 181.884  172.704             0.624 to 0.672
s_axil_wstrb[3:0]        input      north  M5     182.508 to 184.38   172.704             0.624
s_axil_wvalid            input      north  M5     185.004             172.704
s_axil_wready            output     north  M5     185.628             172.704
s_axil_bresp[1:0]        output     north  M5     186.252 to 186.876  172.704             0.624
s_axil_bvalid            output     north  M5     187.5               172.704
s_axil_bready            input      north  M5     188.124             172.704
s_axil_araddr[11:0]      input      north  M5     188.748 to 195.612  172.704             0.624
s_axil_arvalid           input      north  M5     196.236             172.704
s_axil_arready           output     north  M5     196.86              172.704
s_axil_rdata[31:0]       output     north  M5     197.484 to 216.828  172.704             0.624
s_axil_rresp[1:0]        output     north  M5     217.452 to 218.076  172.704             0.624
s_axil_rvalid            output     north  M5     218.7               172.704
s_axil_rready            input      north  M5     219.324             172.704
scan_in[7:0]             input      south  M5     89.244 to 105.804   0.096               2.352 to 2.4
scan_en                  input      south  M5     108.156             0.096
rst_core_n               input      south  M5     110.556             0.096
clk_core                 input      south  M5     112.908             0.096
clk_cfg                  input      south  M5     115.26              0.096
rst_cfg_n                input      south  M5     117.66              0.096
scan_out[7:0]            output     south  M5     120.012 to 136.572  0.096               2.352 to 2.4
=======================  =========  =====  =====  ==================  ==================  ==============

The supply pins are vertical straps:

===  ======  =====  ======  ==========  ===========  =================  ==========
pin  use     layer  straps  width (um)  length (um)  x (um)             pitch (um)
===  ======  =====  ======  ==========  ===========  =================  ==========
VDD  power   M9     10      1.6         172.8        10.656 to 205.056  21.6
VSS  ground  M9     10      1.6         172.8        5.256 to 199.656   21.6
===  ======  =====  ======  ==========  ===========  =================  ==========

# Written by make record-splice-frozen from the final layouts of releases 1.0 and 1.1.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional change laid into the routed database of release 1.0"
except = [
    "_40656_",  # INVx1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[6]$_SDFFE_PP0P_
    "_40664_",  # INVx1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[14]$_SDFFE_PP0P_
    "_40681_",  # INVx1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[31]$_SDFFE_PP0P_
    "_41625_",  # OA22x2_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[0]$_SDFFE_PP0P_
    "_41639_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[0]$_SDFFE_PP0P_
    "_41645_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[13]$_SDFFE_PP0P_
    "_41651_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[13]$_SDFFE_PP0P_
    "_41667_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[13]$_SDFFE_PP0P_
    "_41668_",  # OA331x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[13]$_SDFFE_PP0P_
    "_41669_",  # AND4x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[13]$_SDFFE_PP0P_
    "_41674_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[0]$_SDFFE_PP0P_
    "_41675_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[0]$_SDFFE_PP0P_
    "_41697_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[3]$_SDFFE_PP0P_
    "_41698_",  # OA331x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[3]$_SDFFE_PP0P_
    "_41699_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[3]$_SDFFE_PP0P_
    "_41709_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[4]$_SDFFE_PP0P_
    "_41710_",  # OA21x2_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[4]$_SDFFE_PP0P_
    "_41712_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[4]$_SDFFE_PP0P_
    "_41713_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[4]$_SDFFE_PP0P_
    "_41718_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[5]$_SDFFE_PP0P_
    "_41726_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[6]$_SDFFE_PP0P_
    "_41727_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[6]$_SDFFE_PP0P_
    "_41729_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[6]$_SDFFE_PP0P_
    "_41730_",  # AND5x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[6]$_SDFFE_PP0P_
    "_41731_",  # INVx1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[6]$_SDFFE_PP0P_
    "_41732_",  # AO32x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[6]$_SDFFE_PP0P_
    "_41733_",  # OA22x2_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[7]$_SDFFE_PP0P_
    "_41734_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[7]$_SDFFE_PP0P_
    "_41737_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[7]$_SDFFE_PP0P_
    "_41746_",  # AND4x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[8]$_SDFFE_PP0P_
    "_41747_",  # OAI21x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[8]$_SDFFE_PP0P_
    "_41750_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[9]$_SDFFE_PP0P_
    "_41751_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[9]$_SDFFE_PP0P_
    "_41752_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[9]$_SDFFE_PP0P_
    "_41753_",  # AND4x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[9]$_SDFFE_PP0P_
    "_41754_",  # OAI21x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[9]$_SDFFE_PP0P_
    "_41763_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[11]$_SDFFE_PP0P_
    "_41764_",  # OA331x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[11]$_SDFFE_PP0P_
    "_41766_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[11]$_SDFFE_PP0P_
    "_41767_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[11]$_SDFFE_PP0P_
    "_41768_",  # AND4x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[11]$_SDFFE_PP0P_
    "_41769_",  # OAI21x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[11]$_SDFFE_PP0P_
    "_41770_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[12]$_SDFFE_PP0P_
    "_41771_",  # OA331x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[12]$_SDFFE_PP0P_
    "_41773_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[12]$_SDFFE_PP0P_
    "_41774_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[12]$_SDFFE_PP0P_
    "_41775_",  # AND4x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[12]$_SDFFE_PP0P_
    "_41776_",  # OAI21x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[12]$_SDFFE_PP0P_
    "_41777_",  # OAI21x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[13]$_SDFFE_PP0P_
    "_41778_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[14]$_SDFFE_PP0P_
    "_41780_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[14]$_SDFFE_PP0P_
    "_41781_",  # OA331x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[14]$_SDFFE_PP0P_
    "_41782_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[14]$_SDFFE_PP0P_
    "_41784_",  # INVx1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[14]$_SDFFE_PP0P_
    "_41785_",  # AO32x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[14]$_SDFFE_PP0P_
    "_41786_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[15]$_SDFFE_PP0P_
    "_41787_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[15]$_SDFFE_PP0P_
    "_41789_",  # OR2x2_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[15]$_SDFFE_PP0P_
    "_41790_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[15]$_SDFFE_PP0P_
    "_41791_",  # AND5x1_ASAP7_75t_SL, removed: it served only the old logic of u_cfg.s_axil_rdata[15]$_SDFFE_PP0P_
    "_41792_",  # INVx1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[15]$_SDFFE_PP0P_
    "_41793_",  # AO32x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[15]$_SDFFE_PP0P_
    "_41900_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[31]$_SDFFE_PP0P_
    "_41901_",  # OA332x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[31]$_SDFFE_PP0P_
    "_41902_",  # AND3x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[31]$_SDFFE_PP0P_
    "_41903_",  # INVx1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[31]$_SDFFE_PP0P_
    "_41904_",  # AO32x1_ASAP7_75t_R, removed: it served only the old logic of u_cfg.s_axil_rdata[31]$_SDFFE_PP0P_
    "_44306_",  # OA211x2_ASAP7_75t_R, removed: it served only the old logic of u_gop.d_next[15]$_SDFFE_PP0P_, u_gop.mem_wdata[17]$_DFFE_PP_
    "_44629_",  # NOR2x1_ASAP7_75t_R, removed: it served only the old logic of u_class.rec_fields[23]$_DFFE_PP_
    "_49451_",  # INVx1_ASAP7_75t_R, removed: it drove nothing in release 1.0 already
    "_49531_",  # INVx1_ASAP7_75t_R, removed: it drove nothing in release 1.0 already
    "_49565_",  # INVx1_ASAP7_75t_R, removed: it drove nothing in release 1.0 already
    "_49649_",  # INVx1_ASAP7_75t_R, removed: it drove nothing in release 1.0 already
    "hold7386",  # BUFx4_ASAP7_75t_R, removed: it served only the old logic of u_search.u_best.mv_sum_y[5]$_SDFFE_PP0P_
    "hold7540",  # BUFx4_ASAP7_75t_R, removed: it served only the old logic of u_ctrl.set_sample[105]$_DFF_P_
    "hold7544",  # BUFx2_ASAP7_75t_R, removed: it served only the old logic of u_ctrl.set_sample[18]$_DFF_P_
    "hold7545",  # BUFx4_ASAP7_75t_R, removed: it served only the old logic of u_ctrl.set_sample[107]$_DFF_P_
    "hold8113",  # BUFx2_ASAP7_75t_R, removed: it served only the old logic of u_gop.mem_wdata[32]$_DFFE_PP_
    "rebuffer241",  # INVx1_ASAP7_75t_R, removed: it drove nothing in release 1.0 already
]

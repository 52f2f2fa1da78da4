# BLK_Y FAN-OUT
# Of the loader's outputs only ta_addr and block_row can see blk_y.
read_slang rtl/window_loader.sv --top window_loader
proc
opt_clean
select -list w:blk_y %co* o:* %i
select -assert-count 2 w:blk_y %co* o:* %i
select -assert-none w:blk_y %co* o:* %i w:ta_addr w:block_row %u %d
design -reset

# BLOCK ROW FAN-OUT
# Of the strips' outputs only cur_px can see block_row.
read_slang rtl/window_strips.sv --top window_strips
proc
opt_clean
select -list w:block_row %co* o:* %i
select -assert-count 1 w:block_row %co* o:* %i
select -assert-none w:block_row %co* o:* %i w:cur_px %d

# Small hand-written layout on which every layout check must fail: SLVT cells only, a near-empty L-shaped core,
# a short clock tree with one branch ten buffers deeper than the other, and two scan chains, the second broken.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 10800 ) ( 6480 10800 ) ( 6480 5400 ) ( 10800 5400 ) ( 10800 0 ) ;
ROW ROW_BOTTOM asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_TOP asap7sc7p5t 1080 9450 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
- u_pclk_occ.u_clock_mux.u_mux AO22x2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- tie_high TIEHIx1_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
- tie_low TIELOx1_ASAP7_75t_SL + PLACED ( 1782 1080 ) N ;
- clock_buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- clock_buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 2970 1080 ) N ;
- clock_buffer_2 BUFx2_ASAP7_75t_SL + PLACED ( 3780 1080 ) N ;
- clock_buffer_3 BUFx2_ASAP7_75t_SL + PLACED ( 4590 1080 ) N ;
- clock_buffer_4 BUFx2_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
- clock_buffer_5 BUFx2_ASAP7_75t_SL + PLACED ( 6210 1080 ) N ;
- clock_buffer_6 BUFx2_ASAP7_75t_SL + PLACED ( 7020 1080 ) N ;
- clock_buffer_7 BUFx2_ASAP7_75t_SL + PLACED ( 7830 1080 ) N ;
- clock_buffer_8 BUFx2_ASAP7_75t_SL + PLACED ( 8640 1080 ) N ;
- clock_buffer_9 BUFx2_ASAP7_75t_SL + PLACED ( 9180 1080 ) N ;
- flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 1080 1890 ) N ;
- flop_1 SDFHx1_ASAP7_75t_SL + PLACED ( 9180 1890 ) N ;
- flop_2 SDFHx1_ASAP7_75t_SL + PLACED ( 1080 9450 ) N ;
- flop_3 SDFHx1_ASAP7_75t_SL + PLACED ( 3240 9450 ) N ;
END COMPONENTS
PINS 7 ;
- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1350 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2700 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 4050 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 5400 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 6750 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 8100 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 9450 ) N ;
END PINS
NETS 22 ;
- pclk ( PIN pclk ) ( u_pclk_occ.u_clock_mux.u_mux A1 ) ;
- test_mode ( PIN test_mode ) ;
- scan_en ( PIN scan_en ) ( flop_0 SE ) ( flop_1 SE ) ( flop_2 SE ) ( flop_3 SE ) ;
- one ( tie_high H ) ( u_pclk_occ.u_clock_mux.u_mux A2 ) ;
- zero ( tie_low L ) ( u_pclk_occ.u_clock_mux.u_mux B1 ) ( u_pclk_occ.u_clock_mux.u_mux B2 ) ( flop_0 D ) ( flop_1 D ) ( flop_2 D ) ( flop_3 D ) ;
- clock_root ( u_pclk_occ.u_clock_mux.u_mux Y ) ( flop_0 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( clock_buffer_0 A ) ;
- clock_0 ( clock_buffer_0 Y ) ( clock_buffer_1 A ) ;
- clock_1 ( clock_buffer_1 Y ) ( clock_buffer_2 A ) ;
- clock_2 ( clock_buffer_2 Y ) ( clock_buffer_3 A ) ;
- clock_3 ( clock_buffer_3 Y ) ( clock_buffer_4 A ) ;
- clock_4 ( clock_buffer_4 Y ) ( clock_buffer_5 A ) ;
- clock_5 ( clock_buffer_5 Y ) ( clock_buffer_6 A ) ;
- clock_6 ( clock_buffer_6 Y ) ( clock_buffer_7 A ) ;
- clock_7 ( clock_buffer_7 Y ) ( clock_buffer_8 A ) ;
- clock_8 ( clock_buffer_8 Y ) ( clock_buffer_9 A ) ;
- clock_9 ( clock_buffer_9 Y ) ( flop_1 CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) ;
- chain_0_stage_0 ( flop_0 QN ) ( flop_1 SI ) ( flop_3 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( flop_1 QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( flop_2 SI ) ;
- chain_1_stage_0 ( flop_2 QN ) ;
- scan_out[1] ( PIN scan_out[1] ) ( flop_3 QN ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gallery_hdp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 18 ;
    - gen_bank\[0\].u_macro fakeram_256x64 + FIXED ( 30000 2160 ) N ;
    - gen_bank\[1\].u_macro fakeram_256x64 + FIXED ( 50000 2160 ) FN ;
    - gen_macro\[0\].u_macro fakeram_256x128 + FIXED ( 120000 60000 ) S ;
    - u_flow_store fakeregfile_128x64 + FIXED ( 40000 100000 ) N ;
    - u_in_reg SDFHx1_ASAP7_75t_L + PLACED ( 47000 10000 ) N ;
    - u_out_reg SDFHx1_ASAP7_75t_L + PLACED ( 90000 90000 ) N ;
    - spare_c00_r00_invx1 INVx1_ASAP7_75t_L + FIRM ( 9000 10800 ) N ;
    - spare_c00_r00_invx1_2 INVx1_ASAP7_75t_L + FIRM ( 9162 10800 ) N ;
    - spare_c00_r00_bufx2 BUFx2_ASAP7_75t_L + FIRM ( 9324 10800 ) N ;
    - spare_c00_r00_nand2x1 NAND2x1_ASAP7_75t_L + FIRM ( 9594 10800 ) N ;
    - spare_c00_r00_nor2x1 NOR2x1_ASAP7_75t_L + FIRM ( 9918 10800 ) N ;
    - spare_c00_r00_and2x2 AND2x2_ASAP7_75t_L + FIRM ( 10242 10800 ) N ;
    - spare_c00_r00_or2x2 OR2x2_ASAP7_75t_L + FIRM ( 10566 10800 ) N ;
    - spare_c00_r00_aoi21x1 AOI21x1_ASAP7_75t_L + FIRM ( 10890 10800 ) N ;
    - spare_c00_r00_oai21x1 OAI21x1_ASAP7_75t_L + FIRM ( 11322 10800 ) N ;
    - spare_c00_r00_ao22x1 AO22x1_ASAP7_75t_L + FIRM ( 11754 10800 ) N ;
    - spare_c00_r00_tielox1 TIELOx1_ASAP7_75t_L + FIRM ( 12240 10800 ) N ;
    - spare_c01_r00_invx1 INVx1_ASAP7_75t_L + FIRM ( 60000 60000 ) N ;
END COMPONENTS
PINS 4 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 100000 199958 ) N ;
    - m_rec_tvalid + NET m_rec_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + PLACED ( 199958 50000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 150000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -800 -1000 ) ( 800 1000 )
        + PLACED ( 100000 100000 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_in_reg SI ) + USE SIGNAL ;
    - chain_0 ( u_in_reg QN ) ( u_out_reg D ) + USE SIGNAL ;
END NETS
END DESIGN

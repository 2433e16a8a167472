VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srm_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64000 170500 ) ;
COMPONENTS 27 ;
    - PHY_TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 20000 150000 ) N ;
    - PHY_TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 20000 150270 ) FS ;
    - u_bank0_word0 fakeram_256x128 + FIXED ( 1080 1080 ) FN ;
    - u_merge_loop_0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 150000 ) N ;
    - u_merge_loop_1 SDFHx1_ASAP7_75t_R + PLACED ( 31458 150000 ) N ;
    - u_merge_loop_2 SDFHx1_ASAP7_75t_R + PLACED ( 32916 150000 ) N ;
    - u_merge_loop_3 SDFHx1_ASAP7_75t_R + PLACED ( 34374 150000 ) N ;
    - _1001_ NAND2xp5_ASAP7_75t_R + PLACED ( 30000 150270 ) FS ;
    - _1002_ NOR2xp33_ASAP7_75t_R + PLACED ( 30324 150270 ) FS ;
    - _1003_ AO21x1_ASAP7_75t_R + PLACED ( 30648 150270 ) FS ;
    - _1004_ OAI21xp5_ASAP7_75t_R + PLACED ( 31080 150270 ) FS ;
    - _1005_ INVx1_ASAP7_75t_R + PLACED ( 31458 150270 ) FS ;
    - _1006_ XOR2xp5_ASAP7_75t_R + PLACED ( 31674 150270 ) FS ;
    - _1007_ AND2x2_ASAP7_75t_R + PLACED ( 32322 150270 ) FS ;
    - _1008_ OR3x1_ASAP7_75t_R + PLACED ( 32754 150270 ) FS ;
    - _1009_ BUFx2_ASAP7_75t_R + PLACED ( 33186 150270 ) FS ;
    - _1010_ NAND3xp33_ASAP7_75t_R + PLACED ( 33510 150270 ) FS ;
    - _1011_ AOI22xp5_ASAP7_75t_R + PLACED ( 33888 150270 ) FS ;
    - _1012_ INVx2_ASAP7_75t_R + PLACED ( 34374 150270 ) FS ;
    - _1013_ MAJIxp5_ASAP7_75t_R + PLACED ( 34644 150270 ) FS ;
    - _1014_ NOR3xp33_ASAP7_75t_R + PLACED ( 35076 150270 ) FS ;
    - _1015_ OA21x2_ASAP7_75t_R + PLACED ( 35454 150270 ) FS ;
    - _1016_ XNOR2xp5_ASAP7_75t_R + PLACED ( 35886 150270 ) FS ;
    - _1017_ AO22x1_ASAP7_75t_R + PLACED ( 36534 150270 ) FS ;
    - _1018_ NAND2x1_ASAP7_75t_R + PLACED ( 37020 150270 ) FS ;
    - _1019_ BUFx4f_ASAP7_75t_R + PLACED ( 37506 150270 ) FS ;
    - _1020_ INVx3_ASAP7_75t_R + PLACED ( 37992 150270 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - din[0] + NET din[0] + DIRECTION INPUT + USE SIGNAL ;
    - din[1] + NET din[1] + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 29 ;
    - clk ( PIN clk ) ( u_merge_loop_0 CLK ) ( u_merge_loop_1 CLK ) ( u_merge_loop_2 CLK ) ( u_merge_loop_3 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_merge_loop_0 SE ) ( u_merge_loop_1 SE ) ( u_merge_loop_2 SE ) ( u_merge_loop_3 SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_merge_loop_0 SI ) + USE SIGNAL ;
    - din[0] ( PIN din[0] ) ( _1001_ A ) ( _1002_ A ) ( _1003_ B ) + USE SIGNAL ;
    - din[1] ( PIN din[1] ) ( _1001_ B ) ( _1002_ B ) ( _1004_ B ) + USE SIGNAL ;
    - n1001 ( _1001_ Y ) ( _1003_ A1 ) ( _1004_ A1 ) + USE SIGNAL ;
    - n1002 ( _1002_ Y ) ( _1003_ A2 ) ( _1004_ A2 ) + USE SIGNAL ;
    - n1003 ( _1003_ Y ) ( _1005_ A ) ( _1006_ A ) + USE SIGNAL ;
    - n1004 ( _1004_ Y ) ( _1006_ B ) ( _1007_ A ) + USE SIGNAL ;
    - n1005 ( _1005_ Y ) ( _1007_ B ) ( _1008_ A ) + USE SIGNAL ;
    - n1006 ( _1006_ Y ) ( _1008_ B ) ( _1009_ A ) + USE SIGNAL ;
    - n1007 ( _1007_ Y ) ( _1008_ C ) ( _1010_ A ) + USE SIGNAL ;
    - n1008 ( _1008_ Y ) ( _1010_ B ) ( _1011_ A1 ) + USE SIGNAL ;
    - n1009 ( _1009_ Y ) ( _1010_ C ) ( _1011_ A2 ) ( _1013_ A ) + USE SIGNAL ;
    - n1010 ( _1010_ Y ) ( _1011_ B1 ) ( _1012_ A ) + USE SIGNAL ;
    - n1011 ( _1011_ Y ) ( _1013_ B ) ( _1014_ A ) + USE SIGNAL ;
    - n1012 ( _1012_ Y ) ( _1011_ B2 ) ( _1013_ C ) ( _1014_ B ) + USE SIGNAL ;
    - n1013 ( _1013_ Y ) ( _1014_ C ) ( _1015_ A1 ) + USE SIGNAL ;
    - n1014 ( _1014_ Y ) ( _1015_ A2 ) ( _1016_ A ) + USE SIGNAL ;
    - n1015 ( _1015_ Y ) ( _1016_ B ) ( _1017_ A1 ) + USE SIGNAL ;
    - n1016 ( _1016_ Y ) ( _1017_ A2 ) ( _1018_ A ) + USE SIGNAL ;
    - n1017 ( _1017_ Y ) ( _1018_ B ) ( _1019_ A ) + USE SIGNAL ;
    - n1018 ( _1018_ Y ) ( _1017_ B1 ) ( u_merge_loop_0 D ) + USE SIGNAL ;
    - n1019 ( _1019_ Y ) ( _1017_ B2 ) ( _1020_ A ) ( u_merge_loop_1 D ) + USE SIGNAL ;
    - n1020 ( _1020_ Y ) ( _1015_ B ) ( u_merge_loop_2 D ) ( u_merge_loop_3 D ) + USE SIGNAL ;
    - q0 ( u_merge_loop_0 QN ) ( u_merge_loop_1 SI ) + USE SIGNAL ;
    - q1 ( u_merge_loop_1 QN ) ( u_merge_loop_2 SI ) + USE SIGNAL ;
    - q2 ( u_merge_loop_2 QN ) ( u_merge_loop_3 SI ) + USE SIGNAL ;
    - dout ( u_merge_loop_3 QN ) ( PIN dout ) + USE SIGNAL ;
END NETS
END DESIGN

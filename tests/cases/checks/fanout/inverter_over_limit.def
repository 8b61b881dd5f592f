VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xpic_cru ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 27 ;
    - u_carrier.table_cos_c0\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - u_carrier.table_sin_c0\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - u_carrier.ec_i15_c0\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - u_carrier.ec_q15_c0\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - u_carrier.load0 sg13g2_nand2_1 ;
    - u_carrier.load1 sg13g2_nand2_1 ;
    - u_carrier.load2 sg13g2_nand2_1 ;
    - u_carrier.load3 sg13g2_nand2_1 ;
    - u_carrier.load4 sg13g2_nand2_1 ;
    - u_carrier.load5 sg13g2_nand2_1 ;
    - u_carrier.load6 sg13g2_nand2_1 ;
    - u_carrier.load7 sg13g2_nand2_1 ;
    - u_carrier.load8 sg13g2_nand2_1 ;
    - u_carrier.load9 sg13g2_nand2_1 ;
    - u_carrier.load10 sg13g2_nand2_1 ;
    - u_carrier.load11 sg13g2_nand2_1 ;
    - u_carrier.load12 sg13g2_nand2_1 ;
    - u_carrier.load13 sg13g2_nand2_1 ;
    - u_carrier.load14 sg13g2_nand2_1 ;
    - u_carrier.load15 sg13g2_nand2_1 ;
    - u_carrier.load16 sg13g2_nand2_1 ;
    - u_carrier.load17 sg13g2_nand2_1 ;
    - u_carrier.load18 sg13g2_nand2_1 ;
    - u_carrier.load19 sg13g2_nand2_1 ;
    - u_carrier.load20 sg13g2_nand2_1 ;
    - invert1 sg13g2_inv_2 ;
    - invert2 sg13g2_inv_4 ;
END COMPONENTS
NETS 6 ;
    - cos0 ( u_carrier.table_cos_c0\[0\]$_DFF_P_ Q ) ( u_carrier.load0 A ) ( u_carrier.load1 A ) ( u_carrier.load2 A ) ( u_carrier.load3 A ) ( u_carrier.load4 A ) ( u_carrier.load5 A ) ( u_carrier.load6 A ) ( u_carrier.load7 A ) ( u_carrier.load8 A ) ( u_carrier.load9 A ) ( u_carrier.load10 A ) ( u_carrier.load11 A ) ( invert1 A ) + USE SIGNAL ;
    - cos0_inverted ( invert1 Y ) ( u_carrier.load12 A ) ( u_carrier.load13 A ) ( u_carrier.load14 A ) ( u_carrier.load15 A ) ( invert2 A ) + USE SIGNAL ;
    - cos0_restored ( invert2 Y ) ( u_carrier.load16 A ) ( u_carrier.load17 A ) ( u_carrier.load18 A ) ( u_carrier.load19 A ) ( u_carrier.load20 A ) + USE SIGNAL ;
    - net1 ( u_carrier.table_sin_c0\[0\]$_DFF_P_ Q ) ( u_carrier.load1 B ) + USE SIGNAL ;
    - net2 ( u_carrier.ec_i15_c0\[0\]$_DFF_P_ Q ) ( u_carrier.load2 B ) + USE SIGNAL ;
    - net3 ( u_carrier.ec_q15_c0\[0\]$_DFF_P_ Q ) ( u_carrier.load3 B ) + USE SIGNAL ;
END NETS
END DESIGN

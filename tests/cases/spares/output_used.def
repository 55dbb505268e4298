VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 16 ;
    - spare_g0_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 20000 15120 ) N ;
    - spare_g0_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 20500 15120 ) N ;
    - spare_g0_inv0 INVx2_ASAP7_75t_R + PLACED ( 21000 15120 ) N ;
    - spare_g0_aoi0 AOI21x1_ASAP7_75t_R + PLACED ( 21500 15120 ) N ;
    - spare_g0_oai0 OAI21x1_ASAP7_75t_R + PLACED ( 22000 15120 ) N ;
    - spare_g0_mux0 AO22x1_ASAP7_75t_R + PLACED ( 22500 15120 ) N ;
    - spare_g0_tie TIELOx1_ASAP7_75t_R + PLACED ( 23000 15120 ) N ;
    - spare_g1_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 2000 15120 ) N ;
    - spare_g1_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 2500 15120 ) N ;
    - spare_g1_inv0 INVx2_ASAP7_75t_R + PLACED ( 3000 15120 ) N ;
    - spare_g1_aoi0 AOI21x1_ASAP7_75t_R + PLACED ( 3500 15120 ) N ;
    - spare_g1_oai0 OAI21x1_ASAP7_75t_R + PLACED ( 4000 15120 ) N ;
    - spare_g1_mux0 AO22x1_ASAP7_75t_R + PLACED ( 4500 15120 ) N ;
    - spare_g1_tie TIELOx1_ASAP7_75t_R + PLACED ( 5000 15120 ) N ;
    - u_driver INVx1_ASAP7_75t_R + PLACED ( 10000 15120 ) N ;
    - u_load INVx1_ASAP7_75t_R + PLACED ( 12000 15120 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 15120 ) N ;
END PINS
NETS 5 ;
    - a ( PIN a ) ( u_driver A ) + USE SIGNAL ;
    - link ( u_driver Y ) + USE SIGNAL ;
    - taken ( spare_g0_nand0 Y ) ( u_load A ) + USE SIGNAL ;
    - spare_g0_low ( spare_g0_nand0 A ) ( spare_g0_nand0 B ) ( spare_g0_nor0 A ) ( spare_g0_nor0 B )
      ( spare_g0_inv0 A ) ( spare_g0_aoi0 A1 ) ( spare_g0_aoi0 A2 ) ( spare_g0_aoi0 B ) ( spare_g0_oai0 A1 )
      ( spare_g0_oai0 A2 ) ( spare_g0_oai0 B ) ( spare_g0_mux0 A1 ) ( spare_g0_mux0 A2 ) ( spare_g0_mux0 B1 )
      ( spare_g0_mux0 B2 ) ( spare_g0_tie L ) + USE SIGNAL ;
    - spare_g1_low ( spare_g1_nand0 A ) ( spare_g1_nand0 B ) ( spare_g1_nor0 A ) ( spare_g1_nor0 B )
      ( spare_g1_inv0 A ) ( spare_g1_aoi0 A1 ) ( spare_g1_aoi0 A2 ) ( spare_g1_aoi0 B ) ( spare_g1_oai0 A1 )
      ( spare_g1_oai0 A2 ) ( spare_g1_oai0 B ) ( spare_g1_mux0 A1 ) ( spare_g1_mux0 A2 ) ( spare_g1_mux0 B1 )
      ( spare_g1_mux0 B2 ) ( spare_g1_tie L ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 21 ;
    - clkbuf_0 BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2000 2000 ) N ;
    - g0 AND2x2_ASAP7_75t_L + PLACED ( 4000 2000 ) N ;
    - u_core.r0$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6000 2000 ) N ;
    - g1 NAND2x1_ASAP7_75t_L + PLACED ( 8000 4000 ) N ;
    - u_core.r1$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 4000 ) N ;
    - clockgate$_3 ICGx1_ASAP7_75t_L + PLACED ( 20000 4000 ) N ;
    - g2 XOR2x2_ASAP7_75t_L + PLACED ( 22000 6000 ) N ;
    - u_core.r2$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 24000 6000 ) N ;
    - g3 INVx1_ASAP7_75t_L + PLACED ( 26000 6000 ) N ;
    - g4 BUFx2_ASAP7_75t_L + PLACED ( 12000 8000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 30000 8000 ) N ;
    - spare_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 14000 10000 ) N ;
    - spare_0_0 INVx1_ASAP7_75t_L + PLACED ( 15000 10000 ) N ;
    - spare_0_1 INVx1_ASAP7_75t_L + PLACED ( 16000 10000 ) N ;
    - spare_0_2 BUFx2_ASAP7_75t_L + PLACED ( 17000 10000 ) N ;
    - spare_0_3 NAND2x1_ASAP7_75t_L + PLACED ( 18000 10000 ) N ;
    - spare_0_4 NOR2x1_ASAP7_75t_L + PLACED ( 19000 10000 ) N ;
    - spare_0_5 XOR2x1_ASAP7_75t_L + PLACED ( 20000 10000 ) N ;
    - spare_0_6 XNOR2x1_ASAP7_75t_L + PLACED ( 21000 10000 ) N ;
    - spare_0_7 AO22x1_ASAP7_75t_L + PLACED ( 22000 10000 ) N ;
    - spare_0_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 23000 10000 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 2000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 4000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 6000 ) N ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 8000 ) N ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 10000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 12000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 60000 6000 ) N ;
    - z + NET z + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 60000 8000 ) N ;
END PINS
END DESIGN

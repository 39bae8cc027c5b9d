VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ndp_rank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7776 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 104 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 104 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
  - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
  - scan_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
  - scan_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1080 ) N ;
  - data_buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 3348 1080 ) N ;
  - data_buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 3618 1080 ) N ;
  - data_buffer_2 BUFx2_ASAP7_75t_SL + PLACED ( 3888 1080 ) N ;
  - TAP_TAPCELL_ROW_1_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
  - scan_flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
  - scan_flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1350 ) FS ;
  - select_inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 3348 1350 ) FS ;
  - select_inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 3510 1350 ) FS ;
  - enable_inverter_0 INVx2_ASAP7_75t_R + PLACED ( 3672 1350 ) FS ;
  - enable_inverter_1 INVx2_ASAP7_75t_R + PLACED ( 3888 1350 ) FS ;
  - hold1 HB4xp67_ASAP7_75t_R + PLACED ( 4104 1350 ) FS ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vmu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 20 BY 1 STEP 108 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 20 BY 1 STEP 108 0 ;
COMPONENTS 4 ;
- buffer_0 BUFx24_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- buffer_1 BUFx24_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- buffer_2 BUFx24_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- buffer_3 BUFx24_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
END COMPONENTS
END DESIGN

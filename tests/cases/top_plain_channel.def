VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN yarrow_vmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 330000 300000 ) ;
COMPONENTS 4 ;
- u_slice0 vmu_slice + PLACED ( 0 160000 ) N ;
- u_slice1 vmu_slice + PLACED ( 180000 160000 ) FN ;
- u_slice2 vmu_slice + PLACED ( 0 0 ) FS ;
- u_slice3 vmu_slice + PLACED ( 200000 0 ) S ;
END COMPONENTS
END DESIGN

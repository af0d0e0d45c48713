# Slice banks with the second bank flipped about the x axis (FS) where the
# floorplan needs R0 (N), so that pair no longer faces across its column.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vmu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 118368 118530 ) ;
COMPONENTS 4 ;
    - g_bank\[0\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 1080 75360 ) FN ;
    - g_bank\[1\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 32800 75360 ) FS ;
    - g_bank\[2\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 68848 75360 ) FN ;
    - g_bank\[3\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 100568 75360 ) N ;
END COMPONENTS
END DESIGN

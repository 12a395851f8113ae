VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 15120 ) ;
COMPONENTS 9 ;
    - _001_ sg13g2_nand2_1 + PLACED ( 4800 3780 ) N ;
    - _002_ sg13g2_inv_1 + PLACED ( 6720 3780 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 8160 3780 ) N ;
    - nand_extra sg13g2_nand2_1 + PLACED ( 4800 7560 ) FS ;
    - spare_001_flop sg13g2_sdfrbpq_1 + PLACED ( 6720 7560 ) FS ;
    - spare_001_tie_0 sg13g2_tielo + PLACED ( 23520 7560 ) FS ;
    - FILLER_1_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 25440 7560 ) FS ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 14400 3780 ) N ;
    - FILLER_0_8 sg13g2_fill_2 + SOURCE DIST + PLACED ( 18240 3780 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DESIGN iqc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 412000 103000 ) ;
END DESIGN

VERSION 5.8 ;
DESIGN bump_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 120000 ) ( 120000 120000 ) ( 120000 60000 ) ( 60000 60000 ) ( 60000 0 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 2000 + SHAPE STRIPE ( 10000 0 ) ( 10000 120000 )
  NEW M9 2000 + SHAPE STRIPE ( 30000 0 ) ( 30000 120000 )
  NEW M9 2000 + SHAPE STRIPE ( 50000 0 ) ( 50000 120000 )
  NEW M9 2000 + SHAPE STRIPE ( 70000 60000 ) ( 70000 120000 )
  NEW M9 2000 + SHAPE STRIPE ( 90000 60000 ) ( 90000 120000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M9 2000 + SHAPE STRIPE ( 15000 0 ) ( 15000 120000 )
  NEW M9 2000 + SHAPE STRIPE ( 35000 0 ) ( 35000 120000 )
  NEW M9 2000 + SHAPE STRIPE ( 55000 0 ) ( 55000 120000 )
  NEW M9 2000 + SHAPE STRIPE ( 75000 60000 ) ( 75000 120000 )
  NEW M9 2000 + SHAPE STRIPE ( 95000 60000 ) ( 95000 120000 ) ;
END SPECIALNETS
END DESIGN

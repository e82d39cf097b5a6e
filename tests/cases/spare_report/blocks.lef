VERSION 5.7 ;
MACRO test_grid_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 180.0 BY 200.0 ;
END test_grid_block
MACRO test_coef_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100.0 BY 60.0 ;
END test_coef_block
END LIBRARY

VERSION 5.8 ;
MACRO iotlb_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 162.108 BY 103.68 ;
END iotlb_slice
END LIBRARY

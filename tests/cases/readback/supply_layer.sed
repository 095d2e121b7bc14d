# Abstract with a supply pin shape off the pin layer: an M2 square joins every port of VDD
/^  PIN VDD$/,/^  END VDD$/ {
  /^    PORT$/a\
      LAYER M2 ;\
        RECT  0 1.44 0.018 1.458 ;
}

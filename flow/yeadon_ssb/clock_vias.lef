VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

# WIDE CLOCK NET VIAS
# ASAP7 allows only rectangles on M2 to M7. The default vias' pads are
# narrower than a wide wire and can reach past its end, so each pad on a
# wide layer here is a square of that layer's wide width (0.12 um on M4 and
# M5, 0.16 um on M6 and M7). The pad then merges with the wire into one
# rectangle. Cuts are those of the default vias.

VIA VIA34W
  LAYER M3 ;
    RECT -0.009 -0.017 0.009 0.017 ;
  LAYER V3 ;
    RECT -0.009 -0.012 0.009 0.012 ;
  LAYER M4 ;
    RECT -0.06 -0.06 0.06 0.06 ;
END VIA34W

VIA VIA45W
  LAYER M4 ;
    RECT -0.06 -0.06 0.06 0.06 ;
  LAYER V4 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M5 ;
    RECT -0.06 -0.06 0.06 0.06 ;
END VIA45W

VIA VIA56W
  LAYER M5 ;
    RECT -0.06 -0.06 0.06 0.06 ;
  LAYER V5 ;
    RECT -0.012 -0.016 0.012 0.016 ;
  LAYER M6 ;
    RECT -0.08 -0.08 0.08 0.08 ;
END VIA56W

VIA VIA67W
  LAYER M6 ;
    RECT -0.08 -0.08 0.08 0.08 ;
  LAYER V6 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER M7 ;
    RECT -0.08 -0.08 0.08 0.08 ;
END VIA67W

END LIBRARY

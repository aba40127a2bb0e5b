package trk_pkg;

  // samples a beat on the sample bus, 3 or 4, one value for the top and every partition
  localparam int SAMPLES_PER_CYCLE = 4;

endpackage

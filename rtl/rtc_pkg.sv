// Kopje-RTC build constants
package rtc_pkg;

  // fields packed per cycle; the plan accepts 6 to 8
  localparam int PACK_LANES = 8;

  localparam int NUM_SLICES = 8;

endpackage

// Warm-up depth as built, shared by the top and the tile
package mlsd_config_pkg;

  localparam int DEPTH = 5;

endpackage

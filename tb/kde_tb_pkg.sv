// ----------------------------------------------------------------------------
// kde_tb_pkg.sv : testbench state read by the PHY model
// ----------------------------------------------------------------------------
package kde_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // PHY word stream
  // ==========================================================================
  // One entry is presented per word_clk cycle while the PHY is enabled. The
  // tag is the word's index in the case (negative for filler).
  typedef struct {
    bit        valid;
    bit        error;
    bit [31:0] data;
    int        tag;
  } phy_entry_t;

  // Record of an entry taken by the PHY. An entry taken while the PHY is in
  // reset is lost and recorded with sent = 0.
  typedef struct {
    int      tag;
    bit      sent;
    realtime launch;
  } phy_record_t;

  phy_entry_t  phy_queue[$];
  phy_record_t phy_log[$];

  // Words sent while a lane pair showed no signal
  int          phy_lane_faults = 0;

  // ==========================================================================
  // PHY clock
  // ==========================================================================
  real     phy_period_ns  = 8.694;
  real     phy_stretch_ns = 0.0;
  realtime phy_last_edge  = 0.0;
  event    phy_edge;

  // Trigger on a tagged word at the edge that launches it
  int      phy_trigger_tag = -1;
  event    phy_trigger;

endpackage

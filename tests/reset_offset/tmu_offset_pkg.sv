`timescale 1ns/1ps

package tmu_offset_pkg;

  // first stages of the reset synchronizers
  int stage_edges[string];
  int stage_late[string];
  int late_total = 0;

  // gated units
  int offset_edges[string];
  int active_edges[string];
  int releases_checked[string];

endpackage

// ============================================================================
// ksch_late_select.sv : two-way select with a late term at the last gate
// ============================================================================
//
// selected = (early && late) ? when_set : when_clear
//
// Synthesis keeps this module apart from its unit (flow/synth.tcl), so the
// late term passes only the select's own gates, whatever the unit's mapping
// makes of the values ahead of it.

module ksch_late_select #(
    parameter int WIDTH = 1
) (
    input  logic             early,
    input  logic             late,
    input  logic [WIDTH-1:0] when_set,
    input  logic [WIDTH-1:0] when_clear,
    output logic [WIDTH-1:0] selected
);

    logic chosen;

    assign chosen   = early && late;
    assign selected = chosen ? when_set : when_clear;

endmodule

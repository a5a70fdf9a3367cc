// -----------------------------------------------------------------------------
// noe_banyan_element.sv : 2x2 self-routing switch element
// -----------------------------------------------------------------------------
module noe_banyan_element #(
    parameter int WIDTH = 128
) (
    input  logic [WIDTH-1:0] upper_data,
    input  logic             upper_steer,
    input  logic             upper_valid,
    input  logic [WIDTH-1:0] lower_data,
    input  logic             lower_steer,
    input  logic             lower_valid,
    output logic [WIDTH-1:0] output0_data,
    output logic             output0_valid,
    output logic [WIDTH-1:0] output1_data,
    output logic             output1_valid,
    output logic             collision
);

    logic upper_to_output0;
    logic upper_to_output1;
    logic lower_to_output0;
    logic lower_to_output1;

    // Steering
    assign upper_to_output0 = upper_valid & ~upper_steer;
    assign upper_to_output1 = upper_valid & upper_steer;
    assign lower_to_output0 = lower_valid & ~lower_steer;
    assign lower_to_output1 = lower_valid & lower_steer;

    // Output ports
    assign output0_valid = upper_to_output0 | lower_to_output0;
    assign output1_valid = upper_to_output1 | lower_to_output1;
    assign output0_data  = upper_to_output0 ? upper_data : lower_data;
    assign output1_data  = upper_to_output1 ? upper_data : lower_data;

    // Both inputs on one output
    assign collision = (upper_to_output0 & lower_to_output0) | (upper_to_output1 & lower_to_output1);

endmodule

`timescale 1ns/1ps

// bound into the kit's gate cell, whose GATE pin is the enable in the RTL and in a netlist alike
module gate_probe
    import bbm_tb_pkg::*;
(
    input logic GATE
);

    int index;

    // after the bench has cleared its state at time 0
    initial begin
        index = -1;
        #1;
        index = gate_index($sformatf("%m"));
        if (index < 0) begin
            gate_strays++;
            $display("gate probe at %m belongs to no known gate");
        end
        else begin
            gate_probes[index]++;
            gate_on[index] = GATE;
        end
    end

    always @(GATE)
        if (index >= 0)
            gate_on[index] = GATE;

endmodule

bind sg13g2_slgcp_1 gate_probe u_gate_probe (.GATE(GATE));

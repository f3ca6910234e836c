module page_crc (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        word_valid,
    input  logic        word_first,
    input  logic [31:0] word_data,
    output logic [31:0] crc
);

    logic [31:0] remainder;

    // byte 0 sits in bits 7:0, so the reflected code takes the word lsb first
    function automatic logic [31:0] crc_step(input logic [31:0] state, input logic [31:0] data);
        logic [31:0] value;
        value = state ^ data;
        for (int i = 0; i < 32; i++) begin
            value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
        end
        return value;
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= '1;
        end else if (word_valid) begin
            remainder <= crc_step(word_first ? '1 : remainder, word_data);
        end
    end

    assign crc = ~remainder;

endmodule

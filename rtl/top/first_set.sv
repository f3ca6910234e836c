module first_set #(
    parameter int WIDTH = 8,
    parameter int DATA_BITS = 1,
    localparam int INDEX_BITS = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
    input  logic [WIDTH-1:0]                 request,
    input  logic [WIDTH-1:0][DATA_BITS-1:0]  data,
    output logic                             found,
    output logic [INDEX_BITS-1:0]            index,
    output logic [DATA_BITS-1:0]             selected,
    output logic [WIDTH-1:0]                 first
);

    localparam int LEVELS = $clog2(WIDTH);
    localparam int LEAVES = 1 << LEVELS;

    // level 0 holds the requests, and each node of a level joins two nodes of the one below
    logic [LEAVES-1:0]                   node_found [LEVELS+1];
    logic [LEAVES-1:0][INDEX_BITS-1:0]   node_index [LEVELS+1];
    logic [LEAVES-1:0][DATA_BITS-1:0]    node_data [LEVELS+1];

    always_comb begin
        node_found = '{default: '0};
        node_index = '{default: '0};
        node_data = '{default: '0};

        for (int n = 0; n < WIDTH; n++) begin
            node_found[0][n] = request[n];
            node_index[0][n] = INDEX_BITS'(n);
            node_data[0][n] = data[n];
        end

        // the lower half wins
        for (int l = 1; l <= LEVELS; l++) begin
            for (int n = 0; n < (LEAVES >> l); n++) begin
                node_found[l][n] = node_found[l-1][2*n] || node_found[l-1][2*n+1];
                if (node_found[l-1][2*n]) begin
                    node_index[l][n] = node_index[l-1][2*n];
                    node_data[l][n] = node_data[l-1][2*n];
                end else begin
                    node_index[l][n] = node_index[l-1][2*n+1];
                    node_data[l][n] = node_data[l-1][2*n+1];
                end
            end
        end
    end

    // the lowest request alone, by a prefix OR of the requests up to each leaf
    logic [WIDTH-1:0]   up_to [LEVELS+1];

    always_comb begin
        up_to[0] = request;
        for (int l = 1; l <= LEVELS; l++) begin
            up_to[l] = up_to[l-1];
            for (int n = 1 << (l - 1); n < WIDTH; n++) begin
                up_to[l][n] = up_to[l-1][n] || up_to[l-1][n - (1 << (l - 1))];
            end
        end
        first[0] = request[0];
        for (int n = 1; n < WIDTH; n++) begin
            first[n] = request[n] && !up_to[LEVELS][n - 1];
        end
    end

    // zero when nothing is requested
    assign found = node_found[LEVELS][0];
    assign index = found ? node_index[LEVELS][0] : '0;
    assign selected = found ? node_data[LEVELS][0] : '0;

endmodule

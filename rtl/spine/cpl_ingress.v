// Two-entry input buffer for one completion producer, with a registered ready.
module cpl_ingress (
    input             clk,
    input             rst_n,
    input             in_valid,
    input      [71:1] in_data,        // status bit 0 is ignored downstream
    output            in_ready,
    output            out_valid,
    output     [71:1] out_data,
    input             out_ready,
    output     [3:0]  slice_hold        // a held completion is for slice k
);

    reg        ready_q;
    reg        valid_0;
    reg        valid_1;
    reg        write_pointer;
    reg        read_pointer;
    reg [71:1] entry_0;
    reg [71:1] entry_1;

    wire push = in_valid && ready_q;
    wire pop  = out_valid && out_ready;

    // OCCUPANCY
    wire [1:0] count      = {1'b0, valid_0} + {1'b0, valid_1};
    wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_0       <= 1'b0;
            valid_1       <= 1'b0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            ready_q       <= 1'b0;
        end else begin
            if (push && !write_pointer)
                valid_0 <= 1'b1;
            else if (pop && !read_pointer)
                valid_0 <= 1'b0;
            if (push && write_pointer)
                valid_1 <= 1'b1;
            else if (pop && read_pointer)
                valid_1 <= 1'b0;
            if (push)
                write_pointer <= !write_pointer;
            if (pop)
                read_pointer <= !read_pointer;
            ready_q <= count_next != 2'd2;
        end
    end

    // ENTRIES
    always @(posedge clk) begin
        if (push && !write_pointer)
            entry_0 <= in_data[71:1];
        if (push && write_pointer)
            entry_1 <= in_data[71:1];
    end

    assign in_ready  = ready_q;
    assign out_valid = read_pointer ? valid_1 : valid_0;
    assign out_data  = read_pointer ? entry_1 : entry_0;

    // WAKE REQUESTS
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_hold
            localparam [1:0] SLICE = k;
            assign slice_hold[k] = (valid_0 && !entry_0[71] && entry_0[65:64] == SLICE)
                                || (valid_1 && !entry_1[71] && entry_1[65:64] == SLICE);
        end
    endgenerate

endmodule

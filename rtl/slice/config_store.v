// Queue configuration SRAMs, the cfg port and the slice drop registers.
module config_store (
    input              clk,
    input              rst_n,
    input              cfg_valid,
    input              cfg_write,
    input      [8:0]   cfg_addr,
    input      [31:0]  cfg_wdata,
    output             cfg_done,
    output     [31:0]  cfg_rdata,
    output             cfg_error,
    input              config_read,
    input      [4:0]   config_read_queue,
    output     [63:12] config_base,
    output     [12:0]  config_entries,
    output     [10:0]  config_vector,
    output     [7:0]   config_threshold,
    output     [7:0]   config_time,
    output             config_hold,
    input      [31:0]  queue_enable,
    input      [31:0]  queue_coalesce,
    input  [32*16-1:0] queue_head,
    output             control_valid,
    output     [4:0]   control_queue,
    output             control_enable,
    output             control_coalesce,
    output     [15:0]  control_first,
    output             init_valid,
    output     [4:0]   init_queue,
    input              init_ready,
    input              drop_disabled,
    input              drop_behind,
    input              drop_duplicate,
    output             busy
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] READ    = 3'd1;
    localparam [2:0] DATA    = 3'd2;
    localparam [2:0] WRITE   = 3'd3;
    localparam [2:0] ENABLE  = 3'd4;
    localparam [2:0] DISABLE = 3'd5;

    localparam [2:0] BASE_LO  = 3'd0;
    localparam [2:0] BASE_HI  = 3'd1;
    localparam [2:0] SIZE     = 3'd2;
    localparam [2:0] VECTOR   = 3'd3;
    localparam [2:0] COALESCE = 3'd4;
    localparam [2:0] ENABLE_REGISTER = 3'd5;

    reg  [2:0]  state;
    reg         done_q;
    reg         error_q;
    reg  [31:0] rdata_q;
    reg         hold_q;
    reg  [2:0]  wait_count;
    reg         loop_read_q;

    wire [45:0] read_a;
    wire [45:0] read_b;
    reg  [45:0] word_a;
    reg  [45:0] word_b;

    // REQUEST REGISTERS
    // The cfg_ inputs are registered on entry. A request starts on a rising
    // edge of the registered valid, and the spine holds the fields until
    // cfg_done, so the registered fields are used in place.
    reg         request_valid;
    reg         request_seen;
    reg         request_write;
    reg  [8:0]  request_addr;
    reg  [31:0] request_wdata;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_seen <= 1'b0;
        end else begin
            request_valid <= cfg_valid;
            request_seen <= request_valid;
        end
    end

    always @(posedge clk) begin
        request_write <= cfg_write;
        request_addr <= cfg_addr;
        request_wdata <= cfg_wdata;
    end

    // REQUEST DECODE
    wire        slice_register = request_addr[8];
    wire [4:0]  queue = request_addr[7:3];
    wire [2:0]  index = request_addr[2:0];
    wire        queue_enabled = queue_enable[queue];
    wire        bad_address = slice_register ? (request_addr[7:2] != 6'd0) : (index[2:1] == 2'b11);
    wire        locked = queue_enabled & (index <= SIZE);
    wire        size_zero = (index == SIZE) & (request_wdata[11:0] == 12'd0);
    wire        double_enable = (index == ENABLE_REGISTER) & request_wdata[0] & queue_enabled;
    wire        refused = bad_address | (!slice_register & request_write & (locked | size_zero | double_enable));
    wire        sram_field = !slice_register & (index <= COALESCE);
    wire        enable_register = !slice_register & (index == ENABLE_REGISTER);

    wire        take = request_valid & !request_seen & (state == IDLE);
    wire        answer_now = refused | slice_register | (enable_register & !request_write);

    // SRAM ACCESS
    // Loop reads go first, and the cfg access takes a cycle in which the loop reads nothing.
    wire        sram_wait = (state == READ) | (state == WRITE);
    wire        sram_slot = sram_wait & !config_read;
    wire        sram_enable = config_read | sram_slot;
    wire        sram_write = sram_slot & (state == WRITE);
    wire [4:0]  sram_address = config_read ? config_read_queue : queue;
    wire        sram_finish = sram_slot & ((state == WRITE) | !request_write);

    sram_32x46 u_sram_a (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (word_a),
        .read_data  (read_a)
    );

    sram_32x46 u_sram_b (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (word_b),
        .read_data  (read_b)
    );

    // WAIT AND HOLD
    always @(posedge clk) begin
        if (!rst_n) begin
            wait_count <= 3'd0;
            hold_q <= 1'b0;
        end else if (sram_finish) begin
            wait_count <= 3'd0;
            hold_q <= 1'b0;
        end else if (sram_wait & config_read & !hold_q) begin
            wait_count <= wait_count + 3'd1;
            hold_q <= wait_count == 3'd7;
        end
    end

    assign config_hold = hold_q;

    // LOOP READ DATA
    reg  [63:12] base_q;
    reg  [12:0]  entries_q;
    reg  [10:0]  vector_q;
    reg  [7:0]   threshold_q;
    reg  [7:0]   time_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            loop_read_q <= 1'b0;
        end else begin
            loop_read_q <= config_read;
        end
    end

    always @(posedge clk) begin
        if (loop_read_q) begin
            base_q <= {read_b[44:39], read_a};
            entries_q <= {1'b0, read_b[38:27]} + 13'd1;
            vector_q <= read_b[26:16];
            threshold_q <= read_b[15:8];
            time_q <= read_b[7:0];
        end
    end

    assign config_base = base_q;
    assign config_entries = entries_q;
    assign config_vector = vector_q;
    assign config_threshold = threshold_q;
    assign config_time = time_q;

    // FIELD MERGE
    reg [45:0] merged_a;
    reg [45:0] merged_b;

    always @(*) begin
        merged_a = read_a;
        merged_b = {1'b0, read_b[44:0]};
        case (index)
            BASE_LO: begin
                merged_a[19:0] = request_wdata[31:12];
            end
            BASE_HI: begin
                merged_a[45:20] = request_wdata[25:0];
                merged_b[44:39] = request_wdata[31:26];
            end
            SIZE: begin
                merged_b[38:27] = request_wdata[11:0];
            end
            VECTOR: begin
                merged_b[26:16] = request_wdata[10:0];
            end
            default: begin
                merged_b[15:8] = request_wdata[7:0];
                merged_b[7:0] = request_wdata[15:8];
            end
        endcase
    end

    always @(posedge clk) begin
        if ((state == DATA) & request_write) begin
            word_a <= merged_a;
            word_b <= merged_b;
        end
    end

    // FIELD READ
    reg [31:0] field_rdata;

    always @(*) begin
        case (index)
            BASE_LO: field_rdata = {read_a[19:0], 12'd0};
            BASE_HI: field_rdata = {read_b[44:39], read_a[45:20]};
            SIZE: field_rdata = {20'd0, read_b[38:27]};
            VECTOR: field_rdata = {21'd0, read_b[26:16]};
            default: field_rdata = {16'd0, read_b[7:0], read_b[15:8]};
        endcase
    end

    // SLICE REGISTERS
    reg  [2:0]  status;
    reg  [15:0] count_disabled;
    reg  [15:0] count_behind;
    reg  [15:0] count_duplicate;

    wire        slice_write = take & !refused & slice_register & request_write;
    wire [2:0]  status_clear = (slice_write & (request_addr[1:0] == 2'd0)) ? request_wdata[2:0] : 3'd0;
    wire        clear_disabled = slice_write & (request_addr[1:0] == 2'd1);
    wire        clear_behind = slice_write & (request_addr[1:0] == 2'd2);
    wire        clear_duplicate = slice_write & (request_addr[1:0] == 2'd3);

    // A drop on the edge of a clear keeps its flag and is not counted.
    always @(posedge clk) begin
        if (!rst_n) begin
            status <= 3'd0;
            count_disabled <= 16'd0;
            count_behind <= 16'd0;
            count_duplicate <= 16'd0;
        end else begin
            status <= (status & ~status_clear) | {drop_duplicate, drop_behind, drop_disabled};
            if (clear_disabled) begin
                count_disabled <= 16'd0;
            end else if (drop_disabled & (count_disabled != 16'hffff)) begin
                count_disabled <= count_disabled + 16'd1;
            end
            if (clear_behind) begin
                count_behind <= 16'd0;
            end else if (drop_behind & (count_behind != 16'hffff)) begin
                count_behind <= count_behind + 16'd1;
            end
            if (clear_duplicate) begin
                count_duplicate <= 16'd0;
            end else if (drop_duplicate & (count_duplicate != 16'hffff)) begin
                count_duplicate <= count_duplicate + 16'd1;
            end
        end
    end

    reg [31:0] register_rdata;

    always @(*) begin
        if (!slice_register) begin
            register_rdata = {queue_head[queue*16 +: 16], 14'd0, queue_coalesce[queue], queue_enabled};
        end else begin
            case (request_addr[1:0])
                2'd0: register_rdata = {29'd0, status};
                2'd1: register_rdata = {16'd0, count_disabled};
                2'd2: register_rdata = {16'd0, count_behind};
                default: register_rdata = {16'd0, count_duplicate};
            endcase
        end
    end

    // REQUEST SEQUENCE
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (take & !answer_now) begin
                        if (sram_field) begin
                            state <= READ;
                        end else if (request_wdata[0]) begin
                            state <= ENABLE;
                        end else begin
                            state <= DISABLE;
                        end
                    end
                end
                READ: begin
                    if (sram_slot) begin
                        state <= DATA;
                    end
                end
                DATA: begin
                    state <= request_write ? WRITE : IDLE;
                end
                WRITE: begin
                    if (sram_slot) begin
                        state <= IDLE;
                    end
                end
                ENABLE: begin
                    if (init_ready) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ANSWER
    wire answer = (take & answer_now) | ((state == DATA) & !request_write) | ((state == WRITE) & sram_slot) | ((state == ENABLE) & init_ready) | (state == DISABLE);

    always @(posedge clk) begin
        if (!rst_n) begin
            done_q <= 1'b0;
            error_q <= 1'b0;
        end else begin
            done_q <= answer;
            error_q <= take & refused;
        end
    end

    always @(posedge clk) begin
        if (take & answer_now & !refused & !request_write) begin
            rdata_q <= register_rdata;
        end else if ((state == DATA) & !request_write) begin
            rdata_q <= field_rdata;
        end
    end

    assign cfg_done = done_q;
    assign cfg_error = error_q;
    assign cfg_rdata = rdata_q;

    // ENABLE CONTROL
    // An enable reaches the window flops on the edge that the loop takes its init,
    // so no arrival of the queue can enter the operation buffer ahead of the init.
    assign init_valid = state == ENABLE;
    assign init_queue = queue;
    assign control_valid = (state == DISABLE) | ((state == ENABLE) & init_ready);
    assign control_queue = queue;
    assign control_enable = request_wdata[0];
    assign control_coalesce = request_wdata[1];
    assign control_first = request_wdata[31:16];

    assign busy = take | (state != IDLE) | done_q;

endmodule

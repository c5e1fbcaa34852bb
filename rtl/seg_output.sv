// Result output: the label image (1,024 beats of eight labels) and then one record per cluster.
// A read of all five banks at one address gives five labels, and a table read gives a whole record. Both arrive two
// cycles after the registered read enable and go into a 32-byte circular buffer, from which result beats of eight
// bytes are taken. A read is issued only when the buffer has room for it and for every read still in flight, so
// backpressure on res_ready never loses data.
module seg_output (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             output_start,
    input  logic [7:0]       cluster_count,
    output logic             out_rd_en,
    output logic [10:0]      out_rd_addr,
    input  logic [4:0][38:0] out_rd_data,
    output logic             tab_rd_en,
    output logic [7:0]       tab_rd_addr,
    input  logic [63:0]      tab_rd_data,
    output logic             res_valid,
    input  logic             res_ready,
    output logic [63:0]      res_data,
    output logic             res_last,
    output logic             output_done,
    output logic             frame_end
);

    localparam logic [10:0] LAST_ADDRESS = 11'd1638;

    // Read issue
    logic issue_image;
    logic issue_record;
    logic [10:0] next_address;
    logic [7:0] next_label;
    logic [7:0] record_count;
    logic last_image;
    logic [3:0] issue_bytes;
    logic room;
    logic issue;

    // Reads in flight, stage 2 being the cycle in which the data arrives
    logic [2:0] flight_image;
    logic [2:0] flight_short;
    logic [2:0] flight_record;
    logic [5:0] flight_bytes;
    logic [3:0] arrive_bytes;
    logic [63:0] arrive_data;
    logic [63:0] rotated;

    // Buffer
    logic [31:0][7:0] buffer;
    logic [3:0][63:0] slots;
    logic [4:0] write_pointer;
    logic [1:0] read_pointer;
    logic [5:0] used;
    logic [5:0] used_kept;
    logic [5:0] used_taken;
    logic take;

    // Result beats
    logic [10:0] beats_left;
    logic [10:0] beats_fewer;
    logic result_valid;

    // Image addresses 0 to 1638 first, then labels 1 to N
    assign last_image = next_address == LAST_ADDRESS;
    assign issue_bytes = issue_record ? 4'd8 : (last_image ? 4'd2 : 4'd5);
    assign room = 7'(used) + 7'(flight_bytes) + 7'(issue_bytes) <= 7'd32;
    assign issue = (issue_image | issue_record) & room;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            issue_image <= 1'b0;
            issue_record <= 1'b0;
        end else if (output_start) begin
            issue_image <= 1'b1;
            issue_record <= 1'b0;
        end else if (issue && issue_image && last_image) begin
            issue_image <= 1'b0;
            issue_record <= record_count != 8'd0;
        end else if (issue && issue_record && next_label == record_count) begin
            issue_record <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (output_start) begin
            next_address <= '0;
            next_label <= 8'd1;
            record_count <= cluster_count;
        end else if (issue && issue_image) begin
            next_address <= next_address + 11'd1;
        end else if (issue) begin
            next_label <= next_label + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            out_rd_en <= 1'b0;
            tab_rd_en <= 1'b0;
        end else begin
            out_rd_en <= issue & issue_image;
            tab_rd_en <= issue & issue_record;
        end
    end

    always_ff @(posedge clk) begin
        out_rd_addr <= next_address;
        tab_rd_addr <= next_label;
    end

    // Reads in flight
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            flight_image <= '0;
            flight_record <= '0;
            flight_bytes <= '0;
        end else begin
            flight_image <= {flight_image[1:0], issue & issue_image};
            flight_record <= {flight_record[1:0], issue & issue_record};
            flight_bytes <= flight_bytes + (issue ? 6'(issue_bytes) : 6'd0) - 6'(arrive_bytes);
        end
    end

    always_ff @(posedge clk) begin
        flight_short <= {flight_short[1:0], last_image};
    end

    always_comb begin
        if (flight_record[2]) begin
            arrive_bytes = 4'd8;
            arrive_data = tab_rd_data;
        end else begin
            arrive_bytes = flight_image[2] ? (flight_short[2] ? 4'd2 : 4'd5) : 4'd0;
            arrive_data = {24'd0, out_rd_data[4][24:17], out_rd_data[3][24:17], out_rd_data[2][24:17],
                           out_rd_data[1][24:17], out_rd_data[0][24:17]};
        end
    end

    // Buffer write, rotated to the write pointer's byte lane
    for (genvar lane = 0; lane < 8; lane++) begin : rotate
        logic [2:0] source;
        assign source = 3'(lane) - write_pointer[2:0];
        assign rotated[8*lane +: 8] = arrive_data[8*source +: 8];
    end

    for (genvar position = 0; position < 32; position++) begin : bytes
        logic [4:0] offset;
        assign offset = 5'(position) - write_pointer;

        always_ff @(posedge clk) begin
            if (5'(offset) < 5'(arrive_bytes)) begin
                buffer[position] <= rotated[8*(position%8) +: 8];
            end
        end
    end

    // Buffer read. The sums are formed before res_ready selects them, because that port arrives late in the cycle.
    assign slots = buffer;
    assign used_kept = used + 6'(arrive_bytes);
    assign used_taken = used_kept - 6'd8;
    assign beats_fewer = beats_left - 11'd1;
    assign take = (!result_valid || res_ready) && used >= 6'd8;

    always_ff @(posedge clk) begin
        if (!reset_n || output_start) begin
            write_pointer <= '0;
            read_pointer <= '0;
            used <= '0;
        end else begin
            write_pointer <= write_pointer + 5'(arrive_bytes);
            read_pointer <= read_pointer + 2'(take);
            used <= take ? used_taken : used_kept;
        end
    end

    always_ff @(posedge clk) begin
        if (output_start) begin
            beats_left <= 11'd1024 + 11'(cluster_count);
        end else if (take) begin
            beats_left <= beats_fewer;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            res_data <= slots[read_pointer];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            res_last <= 1'b0;
        end else if (take) begin
            res_last <= beats_left == 11'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            result_valid <= 1'b0;
            output_done <= 1'b0;
        end else begin
            result_valid <= take | (result_valid & ~res_ready);
            output_done <= result_valid & res_ready & res_last;
        end
    end

    // The port drops with the asynchronously asserted reset, so no beat leaves on the reset edge
    assign res_valid = result_valid & reset_n;

    // The frame ends on the edge that takes its last beat. This flips the frame-done toggle on that edge, so a core
    // reset that asserts after it can't cancel the frame's event.
    assign frame_end = res_valid & res_ready & res_last;

endmodule

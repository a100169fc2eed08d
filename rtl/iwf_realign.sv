// Byte realigner of the back end.
// A FORWARD frame's inner packet starts at byte s = 42 + H, and output beat k takes input beat
// floor(s/64) + k from offset s mod 64 on, followed by the start of the next beat. We hold the earlier beat
// in a register and take the later one from a second register or straight from the FIFO read port, so every
// output byte is a one-hot choice among the shift amounts and the unshifted path, with the select decoded
// once a frame. Bytes past the inner length are dropped, and the last output beat waits for the frame's end
// beat, whose abort flag can still turn the frame into ERROR.
module iwf_realign #(
    parameter int PARSE_WINDOW_BYTES = 48
) (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         scan_en,
    input  logic         stall,

    output logic         fifo_take,
    input  logic         fifo_valid,
    input  logic [511:0] fifo_data,
    input  logic         fifo_sop,
    input  logic         fifo_eop,
    input  logic [5:0]   fifo_empty,
    input  logic         fifo_abort,

    output logic         align_desc_take,
    input  logic         align_desc_valid,
    input  logic [1:0]   align_desc_disp,
    input  logic [4:0]   align_desc_header_words,
    input  logic [15:0]  align_desc_inner_length,

    input  logic         inner_take,
    output logic         inner_first,
    output logic         inner_waiting,
    output logic         inner_valid,
    output logic [511:0] inner_data,
    output logic         inner_sop,
    output logic         inner_eop,
    output logic [5:0]   inner_empty,
    output logic [1:0]   inner_disp,
    output logic         inner_forward
);

    localparam int SHIFTS = (PARSE_WINDOW_BYTES - 8) / 4 + 1;
    localparam int UNSHIFTED = SHIFTS;

    localparam logic [1:0] FORWARD = 2'd0;
    localparam logic [1:0] ERROR   = 2'd3;

    // held beat, and the beat after it when one has been read ahead
    logic [511:0] held_data;
    logic         held_valid;
    logic         held_sop;
    logic         held_eop;
    logic [5:0]   held_empty;
    logic         held_abort;

    logic [511:0] next_data;
    logic         next_valid;
    logic         next_sop;
    logic         next_eop;
    logic [5:0]   next_empty;
    logic         next_abort;

    // the later beat of a step
    logic [511:0] later_data;
    logic         later_valid;
    logic         later_eop;
    logic [5:0]   later_empty;
    logic         later_abort;

    assign later_data  = next_valid ? next_data : fifo_data;
    assign later_valid = next_valid || fifo_valid;
    assign later_eop   = next_valid ? next_eop : fifo_eop;
    assign later_empty = next_valid ? next_empty : fifo_empty;
    assign later_abort = next_valid ? next_abort : fifo_abort;

    // frame state
    logic            active;
    logic            frame_forward;
    logic [1:0]      frame_disp;
    logic            skip_pending;
    logic            draining;
    logic            first_pending;
    logic [15:0]     remaining;
    logic            remaining_small;
    logic [63:0]     remaining_mask;
    logic [5:0]      offset;
    logic [SHIFTS:0] lane_select [8];

    // descriptor decode
    logic [6:0] start_byte;
    logic       desc_forward;
    logic       desc_skip;

    assign start_byte   = 7'd42 + {align_desc_header_words, 2'b00};
    assign desc_forward = align_desc_disp == FORWARD;
    assign desc_skip    = start_byte[6];

    // the frame in hand
    logic       frame_here;
    logic       forward_now;
    logic [1:0] disp_now;
    logic       skip_now;

    assign frame_here  = active || align_desc_valid;
    assign forward_now = active ? frame_forward : desc_forward;
    assign disp_now    = active ? frame_disp : align_desc_disp;
    assign skip_now    = active ? skip_pending : desc_skip;

    // output register free
    logic inner_free;

    assign inner_free = !inner_valid || inner_take;

    // end of the frame's data in the window
    logic later_short;
    logic fits;

    assign later_short = {1'b0, later_empty} + {1'b0, offset} >= 7'd64;

    // Steps. A FORWARD frame whose inner packet starts in beat 1 first skips beat 0, and a drain step
    // drops a beat past the inner length while the last output beat waits for the end beat.
    logic fresh_start;
    logic next_start;
    logic start;
    logic last_step;
    logic frame_end;
    logic unmodified_step;
    logic skip_step;
    logic shift_step;
    logic drain_step;
    logic drain_pair;
    logic drain_end;
    logic shift_final;
    logic shift_drain;

    assign unmodified_step = !stall && frame_here && !forward_now && !draining && held_valid && inner_free;
    assign skip_step       = !stall && frame_here && forward_now && skip_now && !draining && held_valid
                             && later_valid;
    assign shift_step      = !stall && active && frame_forward && !skip_pending && !draining && held_valid
                             && inner_free && (held_eop || later_valid);
    assign drain_step      = !stall && draining && held_valid;
    assign drain_pair      = drain_step && !held_eop && later_valid && later_eop;
    assign drain_end       = drain_step && (held_eop || drain_pair);

    // The next descriptor is taken with the last output beat of a frame, so its select is ready for the
    // following cycle. A frame that ends early as ERROR starts the next one a cycle later.
    assign last_step   = (unmodified_step && held_eop) || (shift_step && remaining_small);
    assign frame_end   = last_step || (shift_step && shift_final);
    assign fresh_start = !stall && !active && align_desc_valid;
    assign next_start  = active && last_step && align_desc_valid;
    assign start       = fresh_start || next_start;

    assign shift_final = held_eop || (later_eop && (fits || later_short));
    assign shift_drain = !held_eop && fits && !later_eop;

    // A step takes the held beat, or the held beat and the later one together at a frame's end. The read
    // port refills both registers in order, one beat a cycle, and fills the second one ahead while a step
    // waits, so that taking two beats at once leaves the held register full for the next step.
    logic held_consumed;
    logic later_consumed;
    logic held_from_next;
    logic held_from_fifo;
    logic next_from_fifo;

    assign held_consumed  = unmodified_step || skip_step || shift_step || drain_step;
    assign later_consumed = (shift_step && !held_eop && shift_final) || drain_pair;
    assign fifo_take      = !stall && fifo_valid && (!held_valid || !next_valid || held_consumed);
    assign held_from_next = next_valid && held_consumed && !later_consumed;
    assign held_from_fifo = fifo_take && (!held_valid || (held_consumed && (next_valid == later_consumed)));
    assign next_from_fifo = fifo_take && held_valid && (next_valid ? held_consumed && !later_consumed
                                                                   : !held_consumed);
    assign align_desc_take = start;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            held_valid <= 1'b0;
            next_valid <= 1'b0;
        end else begin
            held_valid <= held_from_next || held_from_fifo || (held_valid && !held_consumed);
            next_valid <= next_from_fifo || (next_valid && !held_consumed);
        end
    end

    logic held_clk;
    logic next_clk;

    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (held_from_next || held_from_fifo || core_reset),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    clock_gate u_next_gate (
        .clk         (clk),
        .enable      (next_from_fifo || core_reset),
        .test_enable (scan_en),
        .gated_clk   (next_clk)
    );

    always_ff @(posedge held_clk) begin
        held_data <= held_from_next ? next_data : fifo_data;
    end

    always_ff @(posedge next_clk) begin
        next_data <= fifo_data;
    end

    always_ff @(posedge clk) begin
        if (held_from_next) begin
            held_sop   <= next_sop;
            held_eop   <= next_eop;
            held_empty <= next_empty;
            held_abort <= next_abort;
        end else if (held_from_fifo) begin
            held_sop   <= fifo_sop;
            held_eop   <= fifo_eop;
            held_empty <= fifo_empty;
            held_abort <= fifo_abort;
        end
        if (next_from_fifo) begin
            next_sop   <= fifo_sop;
            next_eop   <= fifo_eop;
            next_empty <= fifo_empty;
            next_abort <= fifo_abort;
        end
    end

    // shift select of a new frame
    logic [SHIFTS:0] desc_select;

    always_comb begin
        desc_select = '0;
        for (int shift = 0; shift < SHIFTS; shift++) begin
            if (align_desc_header_words == 5'(shift + 2)) begin
                desc_select[shift] = 1'b1;
            end
        end
    end

    // One copy of the select for each 64-bit lane of the mux, to keep the fanout of each register low.
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 8; lane++) begin
            if (core_reset) begin
                lane_select[lane] <= (SHIFTS + 1)'(1) << UNSHIFTED;
            end else if (start) begin
                lane_select[lane] <= desc_forward ? desc_select : (SHIFTS + 1)'(1) << UNSHIFTED;
            end else if (frame_end) begin
                lane_select[lane] <= (SHIFTS + 1)'(1) << UNSHIFTED;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            active        <= 1'b0;
            skip_pending  <= 1'b0;
            draining      <= 1'b0;
            first_pending <= 1'b0;
        end else begin
            if (start) begin
                active        <= !(fresh_start && unmodified_step && held_eop);
                skip_pending  <= desc_forward && desc_skip && !skip_step;
                first_pending <= 1'b1;
            end else if (frame_end) begin
                active <= 1'b0;
            end else if (skip_step) begin
                skip_pending <= 1'b0;
            end else if (shift_step) begin
                first_pending <= 1'b0;
            end
            if (shift_step) begin
                draining <= shift_drain;
            end else if (drain_end) begin
                draining <= 1'b0;
            end
        end
    end

    // inner bytes still to send, also as a byte mask of the next output beat
    function automatic logic [63:0] leading_bytes(input logic [15:0] length);
        logic [63:0] mask;
        for (int position = 0; position < 64; position++) begin
            mask[position] = length > 16'(position);
        end
        return mask;
    endfunction

    logic [15:0] remaining_after;

    assign remaining_after = remaining - 16'd64;

    always_ff @(posedge clk) begin
        if (start) begin
            frame_forward <= desc_forward;
            frame_disp    <= align_desc_disp;
            remaining     <= align_desc_inner_length;
            offset        <= start_byte[5:0];
        end else if (shift_step) begin
            remaining <= remaining_after;
        end
    end

    // The mask is all ones between frames, so an unmodified frame can start on it at once.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            remaining_mask  <= '1;
            remaining_small <= 1'b0;
        end else if (start) begin
            remaining_mask  <= desc_forward ? leading_bytes(align_desc_inner_length) : '1;
            remaining_small <= align_desc_inner_length <= 16'd64;
        end else if (frame_end) begin
            remaining_mask <= '1;
        end else if (shift_step) begin
            remaining_mask  <= leading_bytes(remaining_after);
            remaining_small <= remaining_after <= 16'd64;
        end
    end

    // bytes present in the held and read beats
    logic [63:0] held_present;
    logic [63:0] later_present;

    always_comb begin
        for (int position = 0; position < 64; position++) begin
            held_present[position] = !held_eop || 7'(position) + {1'b0, held_empty} < 7'd64;
            later_present[position] = !held_eop && (!later_eop || 7'(position) + {1'b0, later_empty} < 7'd64);
        end
    end

    // Byte-sliced realign mux. The presence bits take the same one-hot select as the data, and the
    // unshifted path marks every byte present, so unmodified beats pass whole.
    logic [7:0]   held_byte [64];
    logic [7:0]   later_byte [64];
    logic [7:0]   shifted_byte [64];
    logic [63:0]  present;
    logic [63:0]  kept;
    logic [511:0] shifted;

    assign kept = present & remaining_mask;
    assign fits = remaining_small && (remaining_mask & ~present) == '0;

    always_comb begin
        for (int position = 0; position < 64; position++) begin
            held_byte[position] = held_data[511 - 8 * position -: 8];
            later_byte[position] = later_data[511 - 8 * position -: 8];
        end
        for (int position = 0; position < 64; position++) begin
            shifted_byte[position] = {8{lane_select[position / 8][UNSHIFTED]}} & held_byte[position];
            present[position] = lane_select[position / 8][UNSHIFTED];
            for (int shift = 0; shift < SHIFTS; shift++) begin
                if (position + (50 + 4 * shift) % 64 < 64) begin
                    shifted_byte[position] = shifted_byte[position]
                        | ({8{lane_select[position / 8][shift]}} & held_byte[position + (50 + 4 * shift) % 64]);
                    present[position] = present[position]
                        | (lane_select[position / 8][shift] & held_present[position + (50 + 4 * shift) % 64]);
                end else begin
                    shifted_byte[position] = shifted_byte[position]
                        | ({8{lane_select[position / 8][shift]}} & later_byte[position + (50 + 4 * shift) % 64 - 64]);
                    present[position] = present[position]
                        | (lane_select[position / 8][shift] & later_present[position + (50 + 4 * shift) % 64 - 64]);
                end
            end
        end
        for (int position = 0; position < 64; position++) begin
            shifted[511 - 8 * position -: 8] = shifted_byte[position] & {8{kept[position]}};
        end
    end

    // empty count of the kept run of bytes
    logic [5:0] kept_empty;

    always_comb begin
        kept_empty = '0;
        for (int position = 0; position < 63; position++) begin
            if (kept[position] && !kept[position + 1]) begin
                kept_empty = kept_empty | 6'(63 - position);
            end
        end
    end

    // Header timing for the builder. A frame's first inner beat loads in this cycle into an empty
    // register, or the register holds a last beat that waits for its frame's end beat.
    assign inner_first   = !stall && active && frame_forward && !skip_pending && !draining && held_valid
                           && !inner_valid && (held_eop || later_valid) && first_pending;
    assign inner_waiting = draining;

    // output register
    logic inner_load;
    logic inner_clk;

    assign inner_load = unmodified_step || shift_step;

    clock_gate u_inner_gate (
        .clk         (clk),
        .enable      (inner_load || core_reset),
        .test_enable (scan_en),
        .gated_clk   (inner_clk)
    );

    always_ff @(posedge inner_clk) begin
        inner_data <= shifted;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            inner_valid <= 1'b0;
        end else if (inner_load) begin
            inner_valid <= !(shift_step && shift_drain);
        end else if (drain_end) begin
            inner_valid <= 1'b1;
        end else if (inner_take) begin
            inner_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (unmodified_step) begin
            inner_forward <= 1'b0;
            inner_sop     <= held_sop;
            inner_eop     <= held_eop;
            inner_empty   <= held_empty;
            inner_disp    <= (held_eop && held_abort) ? ERROR : disp_now;
        end else if (shift_step) begin
            inner_forward <= 1'b1;
            inner_sop     <= first_pending;
            inner_eop     <= shift_final || shift_drain;
            inner_empty   <= kept_empty;
            inner_disp    <= ((shift_final && !fits) || (held_eop ? held_abort : later_abort)) ? ERROR : FORWARD;
        end else if (drain_end && (held_eop ? held_abort : later_abort)) begin
            inner_disp <= ERROR;
        end
    end

endmodule

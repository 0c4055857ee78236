// =============================================================================
// bcc_search_ring.sv      Two ranked beam lists of one layer
// =============================================================================

module bcc_search_ring (
    input  logic               clk,
    input  logic               reset,
    input  logic               clear,

    input  logic               insert,
    input  logic [7:0]         insert_beam,
    input  logic [31:0]        insert_key_first,
    input  logic [31:0]        insert_key_second,
    input  logic [32:0]        insert_power_self,
    input  logic [32:0]        insert_power_other,
    input  logic [63:0]        insert_corr_self,
    input  logic [63:0]        insert_corr_other,

    input  logic               rotate,
    input  logic               update,
    input  logic [31:0]        update_phasor,
    input  logic signed [34:0] update_gain,

    output logic               head_valid,
    output logic [7:0]         head_beam,
    output logic [31:0]        head_phasor,
    output logic signed [34:0] head_gain,
    output logic [32:0]        head_power_other,
    output logic [63:0]        head_corr_self,
    output logic [63:0]        head_corr_other
);

    // Slots 0 to 3 hold the first list and 4 to 7 the second, best first.
    // The key field holds the ranking power until the slot is processed,
    // then the phasor {imag, real}; the gain field first holds the power
    // sum of the layer's own subarrays.
    typedef struct packed {
        logic [7:0]         beam;
        logic [31:0]        key;
        logic signed [34:0] gain;
        logic [32:0]        power_other;
        logic [63:0]        corr_self;
        logic [63:0]        corr_other;
    } slot_t;

    slot_t      slot [8];
    slot_t      slot_next [8];
    slot_t      fresh [2];
    slot_t      wrapped;
    logic [7:0] valid;
    logic [7:0] better;
    logic [7:0] take_fresh;
    logic [7:0] shift;

    // Fresh entries
    always_comb begin
        for (int list = 0; list < 2; list++) begin
            fresh[list].beam = insert_beam;
            fresh[list].key = list == 0 ? insert_key_first : insert_key_second;
            fresh[list].gain = 35'(insert_power_self);
            fresh[list].power_other = insert_power_other;
            fresh[list].corr_self = insert_corr_self;
            fresh[list].corr_other = insert_corr_other;
        end
    end

    // Ranked insertion, ties keeping the earlier (lower) beam
    always_comb begin
        for (int position = 0; position < 8; position++) begin
            better[position] = insert & (~valid[position] | (fresh[position / 4].key > slot[position].key));
        end
        for (int position = 0; position < 8; position++) begin
            if (position % 4 == 0) begin
                take_fresh[position] = better[position];
            end else begin
                take_fresh[position] = better[position] & ~better[position - 1];
            end
            shift[position] = rotate | (better[position] & ~take_fresh[position]);
        end
    end

    // Rotation moves slot 7 to slot 0, with its phasor and gain if updated
    always_comb begin
        wrapped = slot[7];
        if (update) begin
            wrapped.key = update_phasor;
            wrapped.gain = update_gain;
        end
    end

    always_comb begin
        for (int position = 0; position < 8; position++) begin
            if (take_fresh[position]) begin
                slot_next[position] = fresh[position / 4];
            end else if (position == 0) begin
                slot_next[position] = wrapped;
            end else begin
                slot_next[position] = slot[position - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int position = 0; position < 8; position++) begin
            if (take_fresh[position] | shift[position]) begin
                slot[position] <= slot_next[position];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset | clear) begin
            valid <= '0;
        end else begin
            for (int position = 0; position < 8; position++) begin
                if (take_fresh[position]) begin
                    valid[position] <= 1'b1;
                end else if (shift[position]) begin
                    valid[position] <= valid[(position + 7) % 8];
                end
            end
        end
    end

    assign head_valid = valid[7];
    assign head_beam = slot[7].beam;
    assign head_phasor = slot[7].key;
    assign head_gain = slot[7].gain;
    assign head_power_other = slot[7].power_other;
    assign head_corr_self = slot[7].corr_self;
    assign head_corr_other = slot[7].corr_other;

endmodule

// ==========================================================================
// host_port.sv : host requests into memories and status page
// ==========================================================================

module host_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    input  logic        req_valid,
    output logic        req_ready,
    input  logic [85:0] req_data,

    output logic        rsp_valid,
    input  logic        rsp_ready,
    output logic [65:0] rsp_data,

    output logic        lm_req,
    input  logic        lm_gnt,
    output logic [9:0]  lm_word,
    input  logic [63:0] lm_rdata,

    output logic        tm_req,
    input  logic        tm_gnt,
    output logic        tm_we,
    output logic [7:0]  tm_word,
    output logic [63:0] tm_wdata,
    output logic [7:0]  tm_wstrb,
    input  logic [63:0] tm_rdata,

    output logic        ot_req,
    input  logic        ot_gnt,
    output logic [5:0]  ot_index,
    input  logic [63:0] ot_rdata,

    output logic        st_req,
    input  logic        st_gnt,
    output logic [5:0]  st_index,
    input  logic [63:0] st_rdata,

    output logic        sp_req,
    output logic [2:0]  sp_word,
    output logic        sp_sample,
    input  logic [63:0] sp_rdata
);

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] DECERR = 2'b11;

    // ----------------------------------------------------------------------
    // Map decode
    // ----------------------------------------------------------------------

    logic        write;
    logic [12:0] word;
    logic        in_lm;
    logic        in_tm;
    logic        in_ot;
    logic        in_st;
    logic        in_sp;
    logic        mapped;
    logic [1:0]  resp;
    logic [4:0]  source;

    assign write = req_data[85];
    assign word  = req_data[84:72];

    assign in_lm  = word[12:10] == 3'b000;
    assign in_tm  = word[12:8] == 5'b00100;
    assign in_ot  = word[12:6] == 7'b0011000;
    assign in_st  = word[12:6] == 7'b0011010;
    assign in_sp  = word[12:3] == 10'b0011100000;
    assign mapped = in_lm || in_tm || in_ot || in_st || in_sp;

    always_comb begin
        if (!mapped) begin
            resp = DECERR;
        end else if (write && !in_tm) begin
            resp = SLVERR;
        end else begin
            resp = OKAY;
        end
    end

    // One-hot read source, none for a write or an error
    assign source = write ? 5'b00000 : {in_sp, in_st, in_ot, in_tm, in_lm};

    // ----------------------------------------------------------------------
    // Issue
    // ----------------------------------------------------------------------

    logic [1:0] held;
    logic       space;
    logic       go;
    logic       needs_grant;
    logic       granted;
    logic       sent;

    // Every issued request owns a response slot, because data from the
    // memories cannot be stalled
    assign space = (held != 2'd3) || sent;
    assign go    = req_valid && space;

    assign lm_req = go && in_lm && !write;
    assign tm_req = go && in_tm;
    assign ot_req = go && in_ot && !write;
    assign st_req = go && in_st && !write;

    assign needs_grant = in_tm || (!write && (in_lm || in_ot || in_st));
    assign granted     = (lm_req && lm_gnt) || (tm_req && tm_gnt) || (ot_req && ot_gnt) || (st_req && st_gnt) || (go && !needs_grant);

    assign req_ready = granted;

    assign lm_word  = word[9:0];
    assign tm_word  = word[7:0];
    assign tm_we    = write;
    assign tm_wdata = req_data[71:8];
    assign tm_wstrb = req_data[7:0];
    assign ot_index = word[5:0];
    assign st_index = word[5:0];

    // ----------------------------------------------------------------------
    // Read pipeline
    // ----------------------------------------------------------------------

    logic       s1_valid;
    logic [4:0] s1_source;
    logic [1:0] s1_resp;
    logic [2:0] s1_word;
    logic       s1_sample;
    logic       s2_valid;
    logic [4:0] s2_source;
    logic [1:0] s2_resp;
    logic [2:0] s2_word;
    logic       s2_sample;
    logic       s3_valid;
    logic [4:0] s3_source;
    logic [1:0] s3_resp;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid  <= 1'b0;
            s1_source <= '0;
            s1_resp   <= OKAY;
            s1_word   <= '0;
            s1_sample <= 1'b0;
            s2_valid  <= 1'b0;
            s2_source <= '0;
            s2_resp   <= OKAY;
            s2_word   <= '0;
            s2_sample <= 1'b0;
            s3_valid  <= 1'b0;
            s3_source <= '0;
            s3_resp   <= OKAY;
        end else if (clear) begin
            s1_valid  <= 1'b0;
            s1_source <= '0;
            s1_resp   <= OKAY;
            s1_word   <= '0;
            s1_sample <= 1'b0;
            s2_valid  <= 1'b0;
            s2_source <= '0;
            s2_resp   <= OKAY;
            s2_word   <= '0;
            s2_sample <= 1'b0;
            s3_valid  <= 1'b0;
            s3_source <= '0;
            s3_resp   <= OKAY;
        end else begin
            s1_valid  <= granted;
            s1_source <= source;
            s1_resp   <= resp;
            s1_word   <= word[2:0];
            s1_sample <= (word[2:0] == 3'd4) && req_data[0];
            s2_valid  <= s1_valid;
            s2_source <= s1_source;
            s2_resp   <= s1_resp;
            s2_word   <= s1_word;
            s2_sample <= s1_sample;
            s3_valid  <= s2_valid;
            s3_source <= s2_source;
            s3_resp   <= s2_resp;
        end
    end

    // The status page is asked at the second stage to line its data up with
    // the memories' data
    assign sp_req    = s2_valid && s2_source[4];
    assign sp_word   = s2_word;
    assign sp_sample = s2_sample;

    // ----------------------------------------------------------------------
    // Responses
    // ----------------------------------------------------------------------

    logic [63:0] read_data;
    logic [65:0] s3_response;
    logic [65:0] queue_head;
    logic [1:0]  queue_count;
    logic        queue_empty;
    logic        queue_push;

    assign read_data = ({64{s3_source[0]}} & lm_rdata) | ({64{s3_source[1]}} & tm_rdata) | ({64{s3_source[2]}} & ot_rdata) | ({64{s3_source[3]}} & st_rdata) | ({64{s3_source[4]}} & sp_rdata);

    assign s3_response = {s3_resp, read_data};

    // A response goes straight out while the queue is empty
    assign queue_empty = queue_count == 2'd0;
    assign queue_push  = s3_valid && !(queue_empty && rsp_ready);

    host_queue #(
        .WIDTH      (66),
        .DEPTH      (3),
        .PTR_BITS   (2),
        .COUNT_BITS (2)
    ) u_response (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .push      (queue_push),
        .push_data (s3_response),
        .pop       (!queue_empty && rsp_ready),
        .head      (queue_head),
        .count     (queue_count)
    );

    assign rsp_valid = !queue_empty || s3_valid;
    assign rsp_data  = queue_empty ? s3_response : queue_head;
    assign sent      = rsp_valid && rsp_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= '0;
        end else if (clear) begin
            held <= '0;
        end else if (granted && !sent) begin
            held <= held + 1'b1;
        end else if (sent && !granted) begin
            held <= held - 1'b1;
        end
    end

endmodule

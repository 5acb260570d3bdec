// Slice miss, write-back and flush control

module lmu_slice_miss
  import lmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // access parked by lookup
  input  logic                          park,
  input  logic [SET_BITS-1:0]           park_set,
  input  logic                          park_half,
  input  logic [TAG_BITS-1:0]           park_tag,
  input  logic [WAY_BITS-1:0]           park_way,
  input  logic                          park_allocate,
  input  logic                          park_fill,
  input  logic [TAG_BITS-1:0]           park_victim_tag,
  input  logic [1:0]                    park_victim_dirty,

  // flush
  input  logic                          flush_req,
  input  logic                          pipeline_empty,
  output logic                          flushed,
  output logic                          busy,

  // set state
  output logic [SET_BITS-1:0]           read_set,
  input  logic [WAYS-1:0][TAG_BITS-1:0] read_tag,
  input  logic [WAYS-1:0][1:0]          read_valid,
  input  logic [WAYS-1:0][1:0]          read_dirty,
  input  logic [WAY_BITS-1:0]           read_pointer,
  output logic                          state_write,
  output logic [SET_BITS-1:0]           state_set,
  output logic [WAYS-1:0][TAG_BITS-1:0] state_tag,
  output logic [WAYS-1:0][1:0]          state_valid,
  output logic [WAYS-1:0][1:0]          state_dirty,
  output logic [WAY_BITS-1:0]           state_pointer,
  output logic                          clear_all,

  // SRAM pins
  input  logic                          read_waiting,
  input  logic [HALF_LINE_BITS-1:0]     read_data,
  output logic [SRAMS-1:0]              sram_chip_enable,
  output logic                          sram_write_enable,
  output logic [SRAM_ADDR_BITS-1:0]     sram_address,
  output logic                          fill_write,

  // fill request and fill beats
  output logic                          miss_valid,
  output logic [SET_BITS-1:0]           miss_set,
  output logic [TAG_BITS-1:0]           miss_tag,
  output logic                          miss_half,
  input  logic                          miss_grant,
  input  logic                          fill_valid,
  input  logic                          fill_beat,

  // write-back beats
  output logic                          wb_valid,
  output logic                          wb_beat,
  output logic [SET_BITS-1:0]           wb_set,
  output logic [TAG_BITS-1:0]           wb_tag,
  output logic                          wb_half,
  output logic [BEAT_BITS-1:0]          wb_data,
  input  logic                          wb_grant
);

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    WB_READ,
    WB_CAPTURE,
    WB_SEND,
    ALLOCATE,
    REQUEST,
    FILL,
    CLEAR,
    FLUSHED
  } state_t;

  state_t                state_q;
  logic [SET_BITS-1:0]   set_q;
  logic [WAY_BITS-1:0]   way_q;
  logic                  half_q;
  logic [TAG_BITS-1:0]   tag_q;
  logic                  allocate_q;
  logic                  fill_q;
  logic                  flushing_q;
  logic [TAG_BITS-1:0]   victim_tag_q;
  logic [1:0]            pending_q;
  logic                  wb_half_q;
  logic                  wb_beat_q;
  logic                  wb_valid_q;
  logic                  miss_valid_q;
  logic [BEAT_BITS-1:0]  wb_data_q;

  // flush walk over {set, way, half}
  logic [SET_BITS+WAY_BITS:0] index_q;
  logic [SET_BITS-1:0]        index_set;
  logic [WAY_BITS-1:0]        index_way;
  logic                       index_half;
  logic                       index_dirty;
  logic                       index_last;

  logic                       read_now;
  logic                       beat_done;
  logic [1:0]                 pending_left;

  assign {index_set, index_way, index_half} = index_q;
  assign index_dirty = read_dirty[index_way][index_half];
  assign index_last = &index_q;
  assign read_set = (state_q == SCAN) ? index_set : set_q;

  assign read_now = (state_q == WB_READ) & ~read_waiting;
  assign beat_done = (state_q == WB_SEND) & wb_grant & wb_beat_q;
  assign pending_left = pending_q & ~(2'b01 << wb_half_q);

  // Drive the SRAMs for write-back reads and fill writes
  always_comb begin
    sram_chip_enable = '0;
    sram_write_enable = 1'b0;
    sram_address = {set_q, way_q, half_q};
    fill_write = 1'b0;
    if (read_now) begin
      sram_chip_enable = '1;
      sram_address = {set_q, way_q, wb_half_q};
    end else if ((state_q == FILL) & fill_valid) begin
      sram_chip_enable = fill_beat ? 8'hf0 : 8'h0f;
      sram_write_enable = 1'b1;
      fill_write = 1'b1;
    end
  end

  // Update the set state around a miss or a flushed half
  always_comb begin
    state_write = 1'b0;
    state_set = set_q;
    state_tag = read_tag;
    state_valid = read_valid;
    state_dirty = read_dirty;
    state_pointer = read_pointer;
    clear_all = state_q == CLEAR;
    if (beat_done & flushing_q) begin
      state_write = 1'b1;
      state_dirty[way_q][wb_half_q] = 1'b0;
    end
    if (state_q == ALLOCATE) begin
      state_write = 1'b1;
      if (allocate_q) begin
        state_tag[way_q] = tag_q;
        state_valid[way_q] = 2'b00;
        state_dirty[way_q] = 2'b00;
        if (fill_q) begin
          state_pointer = way_q + 1'b1;
        end
      end
    end
    if ((state_q == FILL) & fill_valid & fill_beat) begin
      state_write = 1'b1;
      state_valid[way_q][half_q] = 1'b1;
      state_dirty[way_q][half_q] = 1'b0;
    end
  end

  // Step through the miss or the flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      set_q <= '0;
      way_q <= '0;
      half_q <= 1'b0;
      tag_q <= '0;
      allocate_q <= 1'b0;
      fill_q <= 1'b0;
      flushing_q <= 1'b0;
      victim_tag_q <= '0;
      pending_q <= '0;
      wb_half_q <= 1'b0;
      wb_beat_q <= 1'b0;
      wb_valid_q <= 1'b0;
      miss_valid_q <= 1'b0;
      index_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (park) begin
            set_q <= park_set;
            way_q <= park_way;
            half_q <= park_half;
            tag_q <= park_tag;
            allocate_q <= park_allocate;
            fill_q <= park_fill;
            pending_q <= park_victim_dirty;
            wb_half_q <= ~park_victim_dirty[0];
            if (park_victim_dirty != 2'b00) begin
              victim_tag_q <= park_victim_tag;
              state_q <= WB_READ;
            end else begin
              state_q <= ALLOCATE;
            end
          end else if (flush_req & pipeline_empty) begin
            flushing_q <= 1'b1;
            index_q <= '0;
            state_q <= SCAN;
          end
        end

        SCAN: begin
          if (index_dirty) begin
            set_q <= index_set;
            way_q <= index_way;
            wb_half_q <= index_half;
            victim_tag_q <= read_tag[index_way];
            state_q <= WB_READ;
          end else begin
            index_q <= index_q + 1'b1;
            state_q <= index_last ? CLEAR : SCAN;
          end
        end

        WB_READ: begin
          if (read_now) begin
            state_q <= WB_CAPTURE;
          end
        end

        WB_CAPTURE: begin
          wb_valid_q <= 1'b1;
          wb_beat_q <= 1'b0;
          state_q <= WB_SEND;
        end

        WB_SEND: begin
          if (wb_grant & ~wb_beat_q) begin
            wb_beat_q <= 1'b1;
          end else if (beat_done) begin
            wb_valid_q <= 1'b0;
            wb_beat_q <= 1'b0;
            pending_q <= pending_left;
            if (flushing_q) begin
              index_q <= index_q + 1'b1;
              state_q <= index_last ? CLEAR : SCAN;
            end else if (pending_left != 2'b00) begin
              wb_half_q <= 1'b1;
              state_q <= WB_READ;
            end else begin
              state_q <= ALLOCATE;
            end
          end
        end

        ALLOCATE: begin
          if (fill_q) begin
            miss_valid_q <= 1'b1;
            state_q <= REQUEST;
          end else begin
            state_q <= IDLE;
          end
        end

        REQUEST: begin
          if (miss_grant) begin
            miss_valid_q <= 1'b0;
            state_q <= FILL;
          end
        end

        FILL: begin
          if (fill_valid & fill_beat) begin
            state_q <= IDLE;
          end
        end

        CLEAR: begin
          state_q <= FLUSHED;
        end

        FLUSHED: begin
          if (!flush_req) begin
            flushing_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Capture write-back beats from the SRAM outputs, which hold the read
  always_ff @(posedge clk) begin
    if (state_q == WB_CAPTURE) begin
      wb_data_q <= read_data[BEAT_BITS-1:0];
    end else if ((state_q == WB_SEND) & wb_grant & ~wb_beat_q) begin
      wb_data_q <= read_data[HALF_LINE_BITS-1:BEAT_BITS];
    end
  end

  assign busy = state_q != IDLE;
  assign flushed = state_q == FLUSHED;

  assign miss_valid = miss_valid_q;
  assign miss_set = set_q;
  assign miss_tag = tag_q;
  assign miss_half = half_q;

  assign wb_valid = wb_valid_q;
  assign wb_beat = wb_beat_q;
  assign wb_set = set_q;
  assign wb_tag = victim_tag_q;
  assign wb_half = wb_half_q;
  assign wb_data = wb_data_q;

  // handshakes only where expected
  assert property (@(posedge clk) rst_n !== 1'b1 || !fill_valid || state_q == FILL);
  assert property (@(posedge clk) rst_n !== 1'b1 || !miss_grant || miss_valid_q);
  assert property (@(posedge clk) rst_n !== 1'b1 || !wb_grant || wb_valid_q);
  assert property (@(posedge clk) rst_n !== 1'b1 || !park || state_q == IDLE);

endmodule

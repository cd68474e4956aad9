// golden_* and mutant_* ports read the register in each design; other ports read the mutant, whose other
// registers are proved equal to the golden's; a name's __k stands for [k]
module seed3_92_relation (
  input logic [1:0]  golden_page,
  input logic [1:0]  mutant_page,
  input logic        page_drop,
  input logic        level_open,
  input logic        index_open,
  input logic        start_waiting,
  input logic        at_start,
  input logic        beat_valid,
  input logic [88:0] beat,
  input logic [88:0] skid__0,
  input logic [88:0] skid__1,
  input logic [1:0]  skid_count,
  input logic        skid_read,
  input logic        skid_write,
  input logic [1:0]  port_count,
  input logic        port_read,
  input logic        port_write,
  input logic        head_valid,
  input logic [74:0] head
);

  localparam logic [1:0] PAGE_NONE = 2'd0;
  localparam logic [1:0] PAGE_LEVEL = 2'd1;
  localparam int WAITED = 0;
  localparam int FIRST = 13;

  // the golden closes the page while a header or dictionary waits with the skid buffer empty, and the mutant
  // keeps its page until that beat leaves the skid buffer; the records were closed in both
  logic waiting;

  assign waiting = (!beat_valid && start_waiting) || (beat_valid && beat[WAITED]);

  always_comb begin
    assert (golden_page == mutant_page
            || (golden_page == PAGE_NONE && waiting
                && (page_drop || (!index_open && (mutant_page != PAGE_LEVEL || !level_open)))));
    assert (golden_page != 2'd3 && mutant_page != 2'd3);
    assert (!start_waiting || (at_start && head_valid && head[1] == 1'b0));
    assert (!skid__0[WAITED] || skid__0[FIRST]);
    assert (!skid__1[WAITED] || skid__1[FIRST]);
    assert (skid_count != 2'd3 && skid_write == (skid_read ^ skid_count[0]));
    assert (port_count != 2'd3 && port_write == (port_read ^ port_count[0]));
  end

endmodule

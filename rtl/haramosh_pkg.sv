// Shared sizes and codes of the transmultiplexer core.
package haramosh_pkg;

  // ELASTIC STORES
  localparam int ES_DEPTH = 12;                 // words per channel, 12 to 18
  localparam int ES_BITS  = ES_DEPTH * 16;
  localparam int ES_HALF  = ES_BITS / 2;        // refill target and centre
  localparam int FILL_W   = $clog2(ES_BITS + 1); // fill 0 to ES_BITS
  localparam int WPTR_W   = $clog2(ES_DEPTH);   // word 0 to ES_DEPTH - 1

  // PIPELINES
  localparam int FETCH_LAT = 5;                 // fetch request to fetch_bits
  localparam int SLOT_LEAD = 4;                 // bus slots requested ahead

  // SMOOTHER
  localparam int AVG_SHIFT = 4;
  localparam int SD_BITS   = 12;
  localparam int SD_INIT   = 2048;
  localparam int AVG_CENTRE = ES_HALF << AVG_SHIFT;

  localparam logic [1:0] EV_WRITE = 2'd0;
  localparam logic [1:0] EV_READ  = 2'd1;
  localparam logic [1:0] EV_CLEAR = 2'd2;

  localparam logic [1:0] JUST_NOM = 2'b00;
  localparam logic [1:0] JUST_POS = 2'b01;
  localparam logic [1:0] JUST_NEG = 2'b11;

  // ADD BUS FRAME
  localparam int SLOTS_PER_FRAME = 2430;

  // SPARES
  localparam int SPARE_FLOPS = 62;              // one per spare cell cluster of the floorplan

endpackage

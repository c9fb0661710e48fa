package dws_bench_pkg;

  // CLOCK AND REPORTING
  longint cycle = 0;            // clk_core rising edges, counted by the clock generator
  int     error_count = 0;
  int     error_limit = 40;
  longint last_progress = 0;    // last beat, request, data or completion

  // POWER-UP
  // The core's outputs keep their random start state until the core reset reaches their
  // registers: up to four synchroniser edges, the eight-stage drain delay, the unit's reset
  // register and the output register itself. The fabric and completion monitors start here.
  localparam int RESET_AFTER = 15;      // pin low to every core output defined and low

  function automatic bit core_outputs_defined();
    return cycle >= RESET_AFTER;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("[%0d] ERROR %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // HOME HASH
  function automatic logic [3:0] home_of(logic [45:0] line);
    logic [3:0] home;
    home = '0;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; b + 4 * k < 46; k++) begin
        home[b] ^= line[b + 4 * k];
      end
    end
    return home;
  endfunction

  // the low nibble is chosen so that the line lands on the given home
  function automatic logic [45:0] line_for_home(logic [41:0] upper, logic [3:0] home);
    logic [45:0] line;
    line = {upper, 4'b0000};
    return {upper, home ^ home_of(line)};
  endfunction

  // CORE STATE SEEN FROM THE PINS
  bit core_down = 0;            // core in reset or quarantine: no request may leave
  bit credits_ignored = 0;      // returned credits do not count
  bit quarantine_now = 0;       // a pull or response taken in this cycle meets the quarantine
  int credits_limit = 32;       // the CREDITS value the check uses
  int retry_limit = 8;

  // HOME POLICY
  typedef struct {
    int  pull_min;              // request to pull
    int  pull_max;
    int  done_min;              // data to done
    int  done_max;
    int  round_trip;            // when above 0, done no earlier than request + round_trip
    int  retry_percent;
    int  early_done_percent;
    int  retry_delay;
    int  credit_min;            // request to returned credit
    int  credit_max;
    bit  credit_hold;
    bit  hold;                  // no automatic answer at all
  } home_policy_t;

  home_policy_t policy = '{pull_min: 20, pull_max: 60, done_min: 2, done_max: 20, round_trip: 0,
                           retry_percent: 0, early_done_percent: 0, retry_delay: 10,
                           credit_min: 2, credit_max: 8, credit_hold: 0, hold: 0};

  // MEASUREMENT WINDOW
  longint window_start = -1;
  longint window_end = -1;

  // BURST
  class dws_burst;
    logic [51:0]  addr;
    int           len;
    logic [7:0]   tag;
    logic [5:0]   stream;
    logic [511:0] data[$];
    logic [63:0]  be[$];
    longint       start_cycle;  // not offered before this cycle
    int           gap_after;    // idle cycles after the last beat
    bit           open_end;     // last beat without eop: the next sop closes the burst

    // byte enables: 0 all, 1 random holes, 2 none, 3 random bytes
    function new(logic [51:0] addr, int len, logic [7:0] tag, logic [5:0] stream, int enables = 0);
      int beats;
      this.addr = addr;
      this.len = len;
      this.tag = tag;
      this.stream = stream;
      this.start_cycle = 0;
      this.gap_after = 0;
      this.open_end = 0;
      beats = (len + 63) / 64;
      add_beats(beats, enables);
    endfunction

    function void add_beats(int count, int enables = 0);
      for (int k = 0; k < count; k++) begin
        logic [511:0] word;
        logic [63:0]  enable;
        for (int w = 0; w < 16; w++) begin
          word[32 * w +: 32] = $urandom;
        end
        case (enables)
          0: enable = '1;
          1: enable = {$urandom, $urandom} | {$urandom, $urandom} | {$urandom, $urandom};
          2: enable = '0;
          default: enable = {$urandom, $urandom};
        endcase
        data.push_back(word);
        be.push_back(enable);
      end
    endfunction

    // eop before the length is used up
    function void drop_beats(int count);
      for (int k = 0; k < count && data.size() > 1; k++) begin
        void'(data.pop_back());
        void'(be.pop_back());
      end
    endfunction
  endclass

endpackage

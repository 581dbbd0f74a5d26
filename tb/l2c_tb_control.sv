// ---------------------------------------------------------------
// l2c_tb_control.sv  Test knobs and counters shared by bench models
// ---------------------------------------------------------------

package l2c_tb_control_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  class l2c_tb_control;

    typedef struct {
      logic [2:0]  op;
      logic [25:0] line;
    } command_t;

    // ===========================================================
    // Core models
    // ===========================================================

    // directed requests, issued in order
    static command_t    commands [4][$];

    // random traffic
    static bit          random_on [4] = '{default: '0};
    static logic [25:0] pool [4][$];
    static int          max_outstanding [4] = '{16, 16, 16, 16};
    static int          write_percent [4] = '{50, 50, 50, 50};
    static bit          reserved_ops [4] = '{default: '0};
    // Reads the pool in turn, dropping or evicting each line before reading it again.
    static bit          stream [4] = '{default: '0};

    // back-pressure: percent of ready cycles, and long stalls
    static int          rsp_ready_percent [4] = '{100, 100, 100, 100};
    static int          snp_ready_percent [4] = '{100, 100, 100, 100};
    static int          rsp_stall_permille [4] = '{default: '0};
    static int          snp_stall_permille [4] = '{default: '0};
    static int          stall_cycles [4] = '{200, 200, 200, 200};
    static logic [31:0] rsp_pattern [4] = '{default: '0};
    static bit          rsp_hold [4] = '{default: '0};
    static bit          snp_hold [4] = '{default: '0};
    static int          compack_delay [4] = '{4, 4, 4, 4};
    // CompAck exactly compack_delay cycles after the response, or held until released
    static bit          compack_fixed [4] = '{default: '0};
    static bit          compack_hold [4] = '{default: '0};

    // counters kept by the cores
    static int          outstanding [4] = '{default: '0};
    static longint      read_beats [4] = '{default: '0};
    static longint      completed [4] = '{default: '0};
    static int          last_latency [4] = '{default: '0};
    static int          max_latency [4] = '{default: '0};
    static longint      snoops [4] = '{default: '0};
    static bit          busy [4] = '{default: '0};
    static bit          last_err [4] = '{default: '0};
    // rsp_err seen on each beat of the last read response
    static logic [3:0]  last_err_beats [4] = '{default: '0};
    // lines whose next response must carry rsp_err on every beat
    static bit          err_expected [logic [25:0]];

    // cycles of the last response end, CompAck and snoop, keyed by {core, line}
    static longint      response_cycle [logic [27:0]];
    static longint      compack_cycle [logic [27:0]];
    static longint      snoop_cycle [logic [27:0]];
    static logic [1:0]  snoop_op [logic [27:0]];

    static function void clear_counters();
      for (int core = 0; core < 4; core++) begin
        read_beats[core] = 0;
        completed[core] = 0;
        max_latency[core] = 0;
        snoops[core] = 0;
      end
    endfunction

    static function void push(int core, logic [2:0] op, logic [25:0] line);
      command_t command;
      command.op = op;
      command.line = line;
      commands[core].push_back(command);
    endfunction

    // ===========================================================
    // Run
    // ===========================================================

    // cases that other bench files add to the end of a run, and their turn
    static int          extra_cases = '0;
    static bit          extra_cases_due = '0;
    static bit          extra_case_busy = '0;
    // set when the bench holds the walker limit checks
    static bit          walker_limit_checks = '0;

    // ===========================================================
    // Memory model
    // ===========================================================

    static int          memory_latency_min = 8;
    static int          memory_latency_max = 40;
    static int          memory_ready_percent = 80;
    static int          slow_latency = 600;
    static bit          slow_line [logic [25:0]];
    static bit          error_line [logic [25:0]];
    // SLVERR only from this beat of the line's read on
    static int          error_first_beat [logic [25:0]];
    // lines whose write must reach memory before any read of them
    static bit          write_first [logic [25:0]];
    static longint      memory_reads = '0;
    static longint      memory_writes = '0;
    static longint      reads_of [logic [25:0]];
    static longint      writes_of [logic [25:0]];
    // B responses in any order between IDs, each write applied at its B response
    static bit          write_reorder = '0;
    // the next write of each listed line gets its B response this late
    static bit          slow_write [logic [25:0]];
    static int          slow_write_latency = 300;
    // the next write of each listed line gets this B response, and memory keeps its old line
    static logic [1:0]  write_response [logic [25:0]];
    static longint      write_errors = '0;

    // ===========================================================
    // Addresses
    // ===========================================================

    static function logic [25:0] line_of(logic [17:0] tag, logic [5:0] set, logic [1:0] bank);
      return {tag, set, bank};
    endfunction

  endclass

endpackage

// Cluster: takes dispatches against its credits, releases every locked event once and returns credits
module acs_tb_cluster
  import acs_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dsp_valid,
  input  logic [63:0]  dsp_desc,
  input  logic [9:0]   dsp_handle,
  input  logic         dsp_unlocked,
  output logic         dsp_credit,

  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [9:0]   rel_handle,
  output logic         rel_half,
  output logic [255:0] rel_data,
  output logic [31:0]  rel_mask,
  output logic         rel_last
);

  // settings, changed by the test
  int delay_min = 1;
  int delay_max = 1;
  int two_beat_percent = 0;
  int zero_mask_percent = 0;
  int idle_percent = 0;
  int credit_delay = 0;
  bit hold = 0;
  bit hold_credits = 0;
  int credit_allowance = 0;
  bit probe = 0;
  bit credit_at_third = 0;
  bit credit_at_fourth = 0;
  logic [63:0] random_state = 64'h3;

  typedef struct packed {
    logic [9:0] handle;
    logic [31:0] flow;
    logic [63:0] due;
    logic two_beat;
    logic forced;
    logic bogus;
  } job_t;

  job_t jobs [$];
  logic [63:0] credits_due [$];
  job_t current;
  bit busy;
  int beat;
  logic first_half;
  logic [63:0] cycle;
  int edges_after_reset;

  // release beat for the next cycle
  logic next_valid;
  logic [9:0] next_handle;
  logic next_half;
  logic [255:0] next_data;
  logic [31:0] next_mask;
  logic next_last;

  function automatic void force_release(input logic [31:0] flow);
    foreach (jobs[index])
      if (jobs[index].flow == flow && !jobs[index].bogus)
        jobs[index].forced = 1;
  endfunction

  // a release of a line that the cluster does not hold, to see it counted
  function automatic void bogus_release(input logic [9:0] handle);
    job_t job;
    job.handle = handle;
    job.flow = 0;
    job.due = cycle;
    job.two_beat = 0;
    job.forced = 1;
    job.bogus = 1;
    jobs.push_back(job);
  endfunction

  function automatic int outstanding();
    return jobs.size() + int'(busy);
  endfunction

  function automatic int credits_owed();
    return credits_due.size();
  endfunction

  function automatic int pick_job();
    int choice = -1;
    int count = 0;
    foreach (jobs[index])
      if (jobs[index].forced || (!hold && jobs[index].due <= cycle)) begin
        count++;
        if (random_next(random_state) % 32'(count) == 0)
          choice = index;
      end
    return choice;
  endfunction

  function automatic void drive_beat();
    logic half = (beat == 0) ? first_half : !first_half;
    logic [31:0] mask = random_next(random_state);
    if (current.bogus || random_percent(random_state, zero_mask_percent))
      mask = 0;
    else if (random_percent(random_state, 20))
      mask = '1;
    next_valid = 1;
    next_handle = current.handle;
    next_half = half;
    next_data = random_beat(random_state);
    next_mask = mask;
    next_last = !current.two_beat || beat == 1;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n)
      edges_after_reset = 0;
    else if (edges_after_reset < 8)
      edges_after_reset++;

    // In reset up to the third edge after the pin rises. The probe drives credit pulses and release beats
    // that must be ignored, and a credit at the fourth edge only on request, because that one counts.
    if (!rst_n || edges_after_reset < 4) begin
      jobs.delete();
      credits_due.delete();
      busy = 0;
      dsp_credit <= #DRIVE_DELAY probe && (edges_after_reset < 2 || (edges_after_reset == 2 && credit_at_third)
                                           || (edges_after_reset == 3 && credit_at_fourth));
      rel_valid <= #DRIVE_DELAY probe && edges_after_reset < 3;
      rel_handle <= #DRIVE_DELAY 10'(random_next(random_state));
      rel_half <= #DRIVE_DELAY 0;
      rel_data <= #DRIVE_DELAY random_beat(random_state);
      rel_mask <= #DRIVE_DELAY random_next(random_state);
      rel_last <= #DRIVE_DELAY 1;
    end else begin

      // dispatch taken
      if (dsp_valid) begin
        job_t job;
        if (dsp_unlocked) begin
          credits_due.push_back(cycle + 64'(credit_delay));
        end else begin
          job.handle = dsp_handle;
          job.flow = dsp_desc[31:0];
          job.due = cycle + 64'(random_range(random_state, delay_min, delay_max));
          job.two_beat = random_percent(random_state, two_beat_percent);
          job.forced = 0;
          job.bogus = 0;
          jobs.push_back(job);
        end
      end

      // release beat taken
      if (rel_valid && rel_ready && busy) begin
        if (rel_last) begin
          busy = 0;
          if (!current.bogus)
            credits_due.push_back(cycle + 64'(credit_delay));
        end else begin
          beat = 1;
        end
      end

      // next release beat
      next_valid = 0;
      if (rel_valid && !rel_ready) begin
        next_valid = 1;
      end else if (busy && !random_percent(random_state, idle_percent)) begin
        drive_beat();
      end else if (!busy && !random_percent(random_state, idle_percent)) begin
        int choice;
        choice = pick_job();
        if (choice >= 0) begin
          current = jobs[choice];
          jobs.delete(choice);
          busy = 1;
          beat = 0;
          first_half = random_percent(random_state, 50);
          drive_beat();
        end
      end
      rel_valid <= #DRIVE_DELAY next_valid;
      if (next_valid && !(rel_valid && !rel_ready)) begin
        rel_handle <= #DRIVE_DELAY next_handle;
        rel_half <= #DRIVE_DELAY next_half;
        rel_data <= #DRIVE_DELAY next_data;
        rel_mask <= #DRIVE_DELAY next_mask;
        rel_last <= #DRIVE_DELAY next_last;
      end

      // one credit a cycle
      if ((!hold_credits || credit_allowance > 0) && credits_due.size() > 0 && credits_due[0] <= cycle) begin
        void'(credits_due.pop_front());
        if (hold_credits)
          credit_allowance--;
        dsp_credit <= #DRIVE_DELAY 1;
      end else begin
        dsp_credit <= #DRIVE_DELAY 0;
      end
    end
  end

  initial begin
    cycle = 0;
    edges_after_reset = 0;
    busy = 0;
    beat = 0;
    first_half = 0;
    dsp_credit = 0;
    rel_valid = 0;
    rel_handle = 0;
    rel_half = 0;
    rel_data = 0;
    rel_mask = 0;
    rel_last = 0;
  end

endmodule

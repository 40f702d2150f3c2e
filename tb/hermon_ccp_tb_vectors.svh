// Test vectors and block plan

// Vector slots
string       slot_name     [SLOTS];
int          slot_blocks   [SLOTS];
logic [63:0] slot_beats    [SLOTS][BEAT_DEPTH];
logic [19:0] slot_preds    [SLOTS][PRED_DEPTH];
logic [31:0] slot_desc     [SLOTS][BLOCK_DEPTH];
logic [3:0]  slot_flags    [SLOTS][BLOCK_DEPTH];
logic [23:0] slot_lambda   [SLOTS][BLOCK_DEPTH];
int          slot_beat_base[SLOTS][BLOCK_DEPTH];
int          slot_pred_base[SLOTS][BLOCK_DEPTH];

// Load buffers, one bit wider than the data to mark lines that the file did not fill
logic [64:0] load_beats [BEAT_DEPTH + 1];
logic [20:0] load_preds [PRED_DEPTH + 1];
logic [32:0] load_desc  [BLOCK_DEPTH + 1];
logic [4:0]  load_flags [BLOCK_DEPTH + 1];
logic [24:0] load_lambda[BLOCK_DEPTH + 1];

// Block plan
int          plan_len;
int          cfg_next;
int          plan_slot       [PLAN_DEPTH];
int          plan_block      [PLAN_DEPTH];
int          plan_alt        [PLAN_DEPTH];
logic [31:0] plan_desc       [PLAN_DEPTH];
real         plan_port_time  [PLAN_DEPTH];
real         plan_beat_time  [PLAN_DEPTH];
longint      plan_first_beat [PLAN_DEPTH];
longint      plan_last_beat  [PLAN_DEPTH];
int          plan_match      [PLAN_DEPTH];
longint      plan_first_pred [PLAN_DEPTH];
bit          plan_default    [PLAN_DEPTH];
logic [3:0]  plan_flags      [PLAN_DEPTH];

// Decode a size code
function automatic int size_of(input logic [1:0] code);
  return code == 2'd0 ? 4 : code == 2'd1 ? 8 : 16;
endfunction

// Beats of a block (luma row pairs, then chroma triples)
function automatic int beats_of(input logic [31:0] descriptor);
  int width;
  int height;
  int per_row;
  width = size_of(descriptor[1:0]);
  height = size_of(descriptor[3:2]);
  per_row = (2 * width + 17 + 2) / 3;
  return (height + 8) * per_row + 2 * (width + 6) + 2 * height;
endfunction

// Predictions of a block
function automatic int preds_of(input logic [31:0] descriptor);
  return size_of(descriptor[1:0]) * size_of(descriptor[3:2]);
endfunction

// A width or height code of 3
function automatic bit desc_error_of(input logic [31:0] descriptor);
  return descriptor[1:0] == 2'd3 || descriptor[3:2] == 2'd3;
endfunction

// Find a case in the index of a folder
task automatic find_case(input string folder, input string name, output int blocks, output logic [23:0] lambda);
  int handle;
  int fields;
  string line;
  string found;
  int count;
  logic [23:0] value;
  blocks = -1;
  lambda = 24'h0;
  handle = $fopen({folder, "/cases.txt"}, "r");
  if (handle == 0) begin
    fail({"cannot open ", folder, "/cases.txt"});
    return;
  end
  while (!$feof(handle) && blocks < 0) begin
    line = "";
    void'($fgets(line, handle));
    found = "";
    fields = $sscanf(line, "%s %d %h", found, count, value);
    if (fields == 3 && found == name) begin
      blocks = count;
      lambda = value;
    end
  end
  $fclose(handle);
  if (blocks < 0)
    fail({"case ", name, " is not listed in ", folder, "/cases.txt"});
endtask

// Check a saturated block's expectations against the release: from release 1.1 it takes the
// default set, so it predicts 512 for both components and also carries the default flag
function automatic void check_saturated(input string name, input int block, input logic [3:0] flags,
                                        input int pred_base, input int preds);
  logic [2:0] wanted;
  int moved;
  wanted = SATURATED_DEFAULT ? 3'b110 : 3'b010;
  if (flags[2:0] != wanted)
    fail($sformatf("vectors: %s block %0d is saturated with flags %b, release %s gives %b",
                   name, block, flags, RELEASE, wanted));
  moved = 0;
  for (int i = 0; i < preds; i++)
    moved += load_preds[pred_base + i][19:0] != DEFAULT_PRED;
  if (SATURATED_DEFAULT && moved != 0)
    fail($sformatf("vectors: saturated %s block %0d predicts other than 512 at %0d of %0d positions",
                   name, block, moved, preds));
  if (!SATURATED_DEFAULT && moved == 0)
    fail($sformatf("vectors: saturated %s block %0d predicts only 512, not from its clamped set", name, block));
endfunction

// Load one case into a slot
task automatic load_case(input int slot, input string name);
  int blocks;
  logic [23:0] listed_lambda;
  int beat_total;
  int pred_total;
  int expect_blocks;
  logic [23:0] expect_lambda;
  string stem;
  string expect_stem;
  find_case(case_dir, name, blocks, listed_lambda);
  if (blocks <= 0 || blocks > BLOCK_DEPTH) begin
    fail($sformatf("case %s has %0d blocks", name, blocks));
    return;
  end
  stem = {case_dir, "/", name};
  expect_stem = {expect_dir, "/", name};

  // Expectations of another release must list the same case
  if (expect_dir != case_dir) begin
    find_case(expect_dir, name, expect_blocks, expect_lambda);
    if (expect_blocks != blocks || expect_lambda != listed_lambda)
      fail($sformatf("case %s: %0d blocks with lambda %h in %s, %0d with %h in %s", name,
                     blocks, listed_lambda, case_dir, expect_blocks, expect_lambda, expect_dir));
  end

  // Mark every line as unfilled
  foreach (load_beats[i]) load_beats[i] = {1'b1, 64'h0};
  foreach (load_preds[i]) load_preds[i] = {1'b1, 20'h0};
  foreach (load_desc[i]) load_desc[i] = {1'b1, 32'h0};
  foreach (load_flags[i]) load_flags[i] = {1'b1, 4'h0};
  foreach (load_lambda[i]) load_lambda[i] = {1'b1, 24'h0};

  // Read the files
  $readmemh({stem, ".desc.hex"}, load_desc);
  $readmemh({expect_stem, ".flags.hex"}, load_flags);
  $readmemh({stem, ".lambda.hex"}, load_lambda);
  if (load_desc[blocks - 1][32] || !load_desc[blocks][32])
    fail({name, ".desc.hex does not hold one line a block"});
  if (load_flags[blocks - 1][4] || !load_flags[blocks][4])
    fail({name, ".flags.hex does not hold one line a block"});
  if (load_lambda[blocks - 1][24] || !load_lambda[blocks][24])
    fail({name, ".lambda.hex does not hold one line a block"});

  // Place each block in the streams
  beat_total = 0;
  pred_total = 0;
  for (int b = 0; b < blocks; b++) begin
    slot_desc[slot][b] = load_desc[b][31:0];
    slot_flags[slot][b] = load_flags[b][3:0];
    slot_lambda[slot][b] = load_lambda[b][23:0];
    slot_beat_base[slot][b] = beat_total;
    slot_pred_base[slot][b] = pred_total;
    beat_total += beats_of(load_desc[b][31:0]);
    pred_total += preds_of(load_desc[b][31:0]);
    if (load_lambda[b][23:0] != listed_lambda)
      fail($sformatf("%s block %0d lambda %h differs from cases.txt", name, b, load_lambda[b][23:0]));
  end
  if (beat_total > BEAT_DEPTH || pred_total > PRED_DEPTH) begin
    fail($sformatf("case %s is larger than the bench's buffers", name));
    return;
  end
  $readmemh({stem, ".beats.hex"}, load_beats);
  $readmemh({expect_stem, ".pred.hex"}, load_preds);
  if (load_beats[beat_total - 1][64] || !load_beats[beat_total][64])
    fail($sformatf("%s.beats.hex does not hold %0d beats", name, beat_total));
  if (load_preds[pred_total - 1][20] || !load_preds[pred_total][20])
    fail($sformatf("%s.pred.hex does not hold %0d predictions", name, pred_total));
  for (int i = 0; i < beat_total; i++)
    slot_beats[slot][i] = load_beats[i][63:0];
  for (int i = 0; i < pred_total; i++)
    slot_preds[slot][i] = load_preds[i][19:0];

  // Hold every saturated block to the release's rule
  for (int b = 0; b < blocks; b++)
    if (slot_flags[slot][b][1])
      check_saturated(name, b, slot_flags[slot][b], slot_pred_base[slot][b], preds_of(slot_desc[slot][b]));
  slot_name[slot] = name;
  slot_blocks[slot] = blocks;
  note($sformatf("loaded %s: %0d blocks, %0d beats, %0d predictions, lambda %h",
                 name, blocks, beat_total, pred_total, listed_lambda));
endtask

// Append one block to the plan
function automatic void plan_add(input int slot, input int block, input int alt = -1,
                                 input logic [31:0] descriptor = 32'h0, input bit own_desc = 0);
  if (plan_len >= PLAN_DEPTH) begin
    fail("plan is full");
    return;
  end
  plan_slot[plan_len] = slot;
  plan_block[plan_len] = block;
  plan_alt[plan_len] = alt;
  plan_desc[plan_len] = own_desc ? descriptor : slot_desc[slot][block];
  plan_port_time[plan_len] = 0.0;
  plan_beat_time[plan_len] = 0.0;
  plan_first_beat[plan_len] = 0;
  plan_last_beat[plan_len] = 0;
  plan_match[plan_len] = -1;
  plan_first_pred[plan_len] = 0;
  plan_default[plan_len] = 0;
  plan_flags[plan_len] = 4'h0;
  plan_len++;
endfunction

// Append a block that must come out on the default set, with the flags that the specification gives
function automatic void plan_add_default(input int slot, input int block, input logic [3:0] flags);
  plan_add(slot, block);
  plan_default[plan_len - 1] = 1;
  plan_flags[plan_len - 1] = flags;
endfunction

// Append a block; from release 1.1 a saturated block must come out on the default set
function automatic void plan_add_release(input int slot, input int block);
  if (SATURATED_DEFAULT && slot_flags[slot][block][1])
    plan_add_default(slot, block, {slot_flags[slot][block][3], 3'b110});
  else
    plan_add(slot, block);
endfunction

// Append a run of blocks of one slot
function automatic void plan_blocks(input int slot, input int first, input int count, input int alt = -1);
  for (int n = 0; n < count; n++)
    plan_add(slot, (first + n) % slot_blocks[slot], alt);
endfunction

// Beat of the plan
function automatic logic [63:0] plan_beat(input int entry, input int index);
  return slot_beats[plan_slot[entry]][slot_beat_base[plan_slot[entry]][plan_block[entry]] + index];
endfunction

// Prediction of one option of a plan entry
function automatic logic [19:0] option_pred(input int slot, input int block, input int index);
  return slot_preds[slot][slot_pred_base[slot][block] + index];
endfunction

// Flags of a plan entry under the vector set that it matched
function automatic logic [3:0] entry_flags(input int entry, input int slot);
  return plan_default[entry] ? plan_flags[entry] : slot_flags[slot][plan_block[entry]];
endfunction

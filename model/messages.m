-- =============================================================================
-- messages.m : staging, row table and host link messages
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  BANKS      : 2;     -- one bank group, so both banks share a macro
  ROWS       : 2;
  COLS       : 2;     -- one data beat of a row transfer per column
  LANES      : 2;
  DEPTH      : 3;     -- staging entries
  RX_PLACES  : 2;     -- device receive FIFO (8 in the design)
  EMU_PLACES : 1;     -- emulator receive FIFO
  COMMANDS   : 5;     -- controller commands in one run
  RESETS     : 2;     -- core and host resets in one run

-- A run sends at most RESETS + 1 RESTARTs between host resets, so numbers
-- counted modulo RESETS + 1 never repeat within a run and compare as the
-- 8-bit numbers of the design do.
  NUMBERS    : RESETS + 1;
  EMU_SIZE   : EMU_PLACES + RESETS + 1;

-- Rules settled by the model. Each one set to false gives back the
-- counterexample that it fixes (see model.mk).
  READY_WAITS_OLD_ROW : true;
  CREDIT_HOLD         : true;
  KEEP_FRAMING        : true;
  SEQUENCE_CHECK      : true;
  FINISH_MESSAGE      : true;
  IMAGE_ON_END        : true;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  bank_t  : 0..BANKS-1;
  row_t   : 0..ROWS-1;
  col_t   : 0..COLS-1;
  lane_t  : 0..LANES-1;
  value_t : 0..1;

  word_t  : array [lane_t] of value_t;
  mask_t  : array [lane_t] of boolean;

  slot_t  : 0..DEPTH-1;
  count_t : 0..DEPTH;

  entry_t : record
    bank     : bank_t;
    row      : row_t;
    col      : col_t;
    data     : word_t;
    mask     : mask_t;
    poisoned : boolean;
    retired  : boolean;
    old_row  : boolean;
  end;

  row_state_t : enum { EMPTY, LOADING, READY, DIRTY, UNLOADING };

  beat_kind_t : enum { LOAD_DATA, UNLOAD_ACK, RESTART_ACK,
                       LOAD_REQ, UNLOAD, RESTART, UNLOAD_END, DATA };

  number_t : 0..NUMBERS-1;

  beat_t : record
    kind   : beat_kind_t;
    bank   : bank_t;
    row    : row_t;
    data   : word_t;
    number : number_t;
    filler : boolean;
  end;

  rx_index_t  : 0..RX_PLACES-1;
  rx_count_t  : 0..RX_PLACES;
  emu_index_t : 0..EMU_SIZE-1;
  emu_count_t : 0..EMU_SIZE;
  frame_t     : 0..COLS;

  link_t   : enum { RESTARTING, WAIT_ACK, UP };

  engine_t : enum { IDLE, UNLOAD_HEADER, UNLOAD_BEAT, UNLOAD_TAIL, UNLOAD_WAIT,
                    LOAD_REQUEST, LOAD_WAIT, LOAD_BEAT };

  emulator_t : enum { EMU_IDLE, EMU_LOAD, EMU_FINISH, EMU_UNLOAD };
  emu_ack_t  : enum { NO_ACK, ACK_UNLOAD, ACK_RESTART };

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- bank state
  bank_open : array [bank_t] of boolean;
  open_row  : array [bank_t] of row_t;

  -- staging, oldest entry in place 0
  stage     : array [slot_t] of entry_t;
  occupancy : count_t;

  -- row table and resident-row macro
  row_state    : array [bank_t] of row_state_t;
  resident_row : array [bank_t] of row_t;
  macro        : array [bank_t] of array [col_t] of word_t;
  word_row     : array [bank_t] of array [col_t] of row_t;

  -- load and unload engine
  engine      : engine_t;
  engine_bank : bank_t;
  engine_col  : col_t;

  -- device end of the link
  link          : link_t;
  rx_fifo       : array [rx_index_t] of beat_t;
  rx_count      : rx_count_t;
  in_frame      : frame_t;
  credit_owed   : 0..RX_PLACES;
  out_credits   : 0..EMU_PLACES;
  out_frame     : frame_t;
  next_number   : number_t;

  -- emulator
  image         : array [bank_t] of array [row_t] of array [col_t] of word_t;
  emu_fifo      : array [emu_index_t] of beat_t;
  emu_count     : emu_count_t;
  emu_state     : emulator_t;
  emu_bank      : bank_t;
  emu_row       : row_t;
  emu_col       : frame_t;
  emu_buffer    : array [col_t] of word_t;
  emu_ack       : emu_ack_t;
  emu_number    : number_t;
  emu_filler    : boolean;
  emu_credits   : 0..RX_PLACES;
  emu_owed      : 0..EMU_PLACES;

  -- reference image, youngest clean write of every byte
  expected      : array [bank_t] of array [row_t] of array [col_t] of word_t;
  expected_lost : boolean;

  -- the controller stops for the deadlock check, or when its budget is spent
  quiet         : boolean;
  commands_left : 0..COMMANDS;
  resets_left   : 0..RESETS;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function old_busy(b : bank_t) : boolean;
begin
  for i : slot_t do
    if i < occupancy & stage[i].bank = b & stage[i].old_row then
      return true;
    end;
  end;
  return false;
end;

function resident(b : bank_t; r : row_t) : boolean;
begin
  return (row_state[b] = READY | row_state[b] = DIRTY | row_state[b] = UNLOADING)
         & resident_row[b] = r;
end;

function row_ready(b : bank_t) : boolean;
begin
  return bank_open[b]
         & (row_state[b] = READY | row_state[b] = DIRTY)
         & resident_row[b] = open_row[b]
         & (!READY_WAITS_OLD_ROW | !old_busy(b));
end;

function needs_swap(b : bank_t) : boolean;
begin
  return bank_open[b]
         & !((row_state[b] = READY | row_state[b] = DIRTY)
             & resident_row[b] = open_row[b]);
end;

function clean_match(i : slot_t; b : bank_t; c : col_t) : boolean;
begin
  return i < occupancy & stage[i].bank = b & !stage[i].poisoned
         & !stage[i].retired & !stage[i].old_row & stage[i].col = c;
end;

-- read hit takes the youngest match only
function read_lane(b : bank_t; c : col_t; l : lane_t) : value_t;
begin
  for k := DEPTH-1 to 0 by -1 do
    if clean_match(k, b, c) then
      if stage[k].mask[l] then
        return stage[k].data[l];
      end;
      return macro[b][c][l];
    end;
  end;
  return macro[b][c][l];
end;

-- value that the byte will end up with once everything drains
function final_lane(b : bank_t; r : row_t; c : col_t; l : lane_t) : value_t;
begin
  for k := DEPTH-1 to 0 by -1 do
    if k < occupancy & stage[k].bank = b & !stage[k].poisoned
       & !stage[k].retired & stage[k].row = r & stage[k].col = c
       & stage[k].mask[l] then
      return stage[k].data[l];
    end;
  end;
  if resident(b, r) then
    return macro[b][c][l];
  end;
  return image[b][r][c][l];
end;

function latest_number() : number_t;
begin
  return (next_number + NUMBERS - 1) % NUMBERS;
end;

function restart_unanswered() : boolean;
begin
  if emu_ack = ACK_RESTART then
    return true;
  end;
  for i : emu_index_t do
    if i < emu_count & emu_fifo[i].kind = RESTART then
      return true;
    end;
  end;
  return false;
end;

function data_beats(k : beat_kind_t) : frame_t;
begin
  if k = LOAD_DATA | k = UNLOAD then
    return COLS;
  end;
  return 0;
end;

-- -----------------------------------------------------------------------------
-- Procedures
-- -----------------------------------------------------------------------------

procedure clear_entry(i : slot_t);
begin
  undefine stage[i];
end;

procedure remove_oldest();
begin
  for i : slot_t do
    if i + 1 < occupancy then
      stage[i] := stage[i + 1];
    end;
  end;
  occupancy := occupancy - 1;
  clear_entry(occupancy);
end;

procedure clear_rx_fifo();
begin
  for i : rx_index_t do
    undefine rx_fifo[i];
  end;
  rx_count := 0;
end;

procedure clear_emu_fifo();
begin
  for i : emu_index_t do
    undefine emu_fifo[i];
  end;
  emu_count := 0;
end;

procedure engine_idle();
begin
  engine := IDLE;
  undefine engine_bank;
  undefine engine_col;
end;

procedure emulator_idle();
begin
  emu_state := EMU_IDLE;
  undefine emu_bank;
  undefine emu_row;
  undefine emu_col;
  undefine emu_buffer;
  emu_filler := false;
end;

procedure write_image();
begin
  assert !emu_filler "image takes a filler beat";
  image[emu_bank][emu_row] := emu_buffer;
end;

-- device link input, every beat that the emulator sends
procedure device_input(beat : beat_t; read_as : beat_kind_t);
var kind : beat_kind_t;
    number : number_t;
begin
  if link = UP then
    if in_frame > 0 then
      in_frame := in_frame - 1;
    else
      in_frame := data_beats(beat.kind);
    end;
    assert rx_count < RX_PLACES "device receive FIFO overflow";
    rx_fifo[rx_count] := beat;
    rx_count := rx_count + 1;
  elsif in_frame > 0 then
    -- data beat of a message that was started before the restart
    in_frame := in_frame - 1;
    if !CREDIT_HOLD & credit_owed < RX_PLACES then
      credit_owed := credit_owed + 1;
    end;
  else
    kind := beat.kind;
    if kind = DATA then
      -- A data beat read as a header carries whatever its top and bottom
      -- bytes hold, so it is given the number the device waits for.
      kind := read_as;
      number := latest_number();
    elsif kind = RESTART_ACK then
      number := beat.number;
    end;
    if kind = RESTART_ACK then
      if link = WAIT_ACK & (!SEQUENCE_CHECK | number = latest_number()) then
        link := UP;
        credit_owed := RX_PLACES;
        out_credits := 0;
        if expected_lost then
          expected := image;
          expected_lost := false;
        end;
      end;
    else
      in_frame := data_beats(kind);
      if !CREDIT_HOLD & credit_owed < RX_PLACES then
        credit_owed := credit_owed + 1;
      end;
    end;
  end;
end;

-- Credits are counted across a core reset while the cut message still needs
-- filler, and are otherwise ignored until RESTART_ACK.
procedure device_credit();
begin
  if link = UP | out_frame > 0 then
    assert out_credits < EMU_PLACES "device holds more credits than emulator places";
    out_credits := out_credits + 1;
  end;
end;

procedure emulator_credit();
begin
  assert emu_credits < RX_PLACES "emulator holds more credits than device places";
  emu_credits := emu_credits + 1;
end;

procedure emulator_push(beat : beat_t);
begin
  if beat.kind = RESTART then
    -- RESTART is sent without a credit, so every RESTART of a run has a place
    assert emu_count < EMU_SIZE "emulator receive FIFO overflow on RESTART";
  else
    assert emu_count < EMU_PLACES "emulator receive FIFO overflow";
  end;
  emu_fifo[emu_count] := beat;
  emu_count := emu_count + 1;
end;

procedure send_to_emulator(kind : beat_kind_t; b : bank_t; r : row_t);
var beat : beat_t;
begin
  undefine beat;
  beat.kind := kind;
  beat.bank := b;
  beat.row := r;
  out_credits := out_credits - 1;
  emulator_push(beat);
end;

procedure send_to_device(kind : beat_kind_t; b : bank_t; r : row_t; read_as : beat_kind_t);
var beat : beat_t;
begin
  undefine beat;
  beat.kind := kind;
  beat.bank := b;
  beat.row := r;
  emu_credits := emu_credits - 1;
  device_input(beat, read_as);
end;

-- staged write, poisoned when injected or when the bank is not ready
procedure write(b : bank_t; c : col_t; lane0 : boolean; lane1 : boolean;
                v : value_t; inject : boolean);
var e : entry_t;
    fold : boolean;
begin
  if occupancy < DEPTH then
    undefine e;
    e.bank := b;
    e.retired := false;
    e.old_row := false;
    e.poisoned := inject | !row_ready(b);
    if !e.poisoned then
      e.row := open_row[b];
      e.col := c;
      e.mask[0] := lane0;
      e.mask[1] := lane1;
      if lane0 then e.data[0] := v; end;
      if lane1 then e.data[1] := 0; end;

      -- fold the youngest older match
      fold := false;
      for k := DEPTH-1 to 0 by -1 do
        if !fold & clean_match(k, b, c) then
          fold := true;
          for l : lane_t do
            if stage[k].mask[l] & !e.mask[l] then
              e.mask[l] := true;
              e.data[l] := stage[k].data[l];
            end;
          end;
          stage[k].retired := true;
          undefine stage[k].row;
          undefine stage[k].col;
          undefine stage[k].data;
          undefine stage[k].mask;
        end;
      end;

      if lane0 then expected[b][open_row[b]][c][0] := v; end;
      if lane1 then expected[b][open_row[b]][c][1] := 0; end;
      if row_state[b] = READY then
        row_state[b] := DIRTY;
      end;
    end;
    stage[occupancy] := e;
    occupancy := occupancy + 1;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "power up"
begin
  for b : bank_t do
    bank_open[b] := false;
    undefine open_row[b];
    row_state[b] := EMPTY;
    undefine resident_row[b];
    for r : row_t do
      for c : col_t do
        for l : lane_t do
          image[b][r][c][l] := 0;
        end;
      end;
    end;
  end;
  undefine macro;
  undefine word_row;
  undefine stage;
  occupancy := 0;
  engine_idle();

  link := RESTARTING;
  clear_rx_fifo();
  in_frame := 0;
  credit_owed := 0;
  out_credits := 0;
  out_frame := 0;
  next_number := 0;

  clear_emu_fifo();
  emulator_idle();
  emu_ack := NO_ACK;
  undefine emu_number;
  emu_credits := 0;
  emu_owed := 0;

  expected := image;
  expected_lost := false;
  quiet := false;
  commands_left := COMMANDS;
  resets_left := RESETS;
end;

-- -----------------------------------------------------------------------------
-- Controller
-- -----------------------------------------------------------------------------

ruleset b : bank_t; r : row_t do
  rule "ACT"
    !quiet & commands_left > 0 & !bank_open[b]
  ==>
  begin
    commands_left := commands_left - 1;
    bank_open[b] := true;
    open_row[b] := r;
  end;
end;

ruleset b : bank_t do
  rule "PRE"
    !quiet & commands_left > 0 & bank_open[b]
  ==>
  begin
    commands_left := commands_left - 1;
    bank_open[b] := false;
    undefine open_row[b];
    for i : slot_t do
      if i < occupancy & stage[i].bank = b then
        stage[i].old_row := true;
      end;
    end;
  end;
end;

-- Mask 1 and 2 are a WRM of one lane and 3 is a WR. Banks, columns and lanes
-- are symmetric, so only lane 0 of column 0 in bank 0 carries a data value.
-- The other column and bank take full writes of 0, which is enough for them
-- to miss the tracked address and to hold their own row and old-row state.
ruleset b : bank_t; c : col_t; m : 1..3; v : value_t do
  rule "WR"
    !quiet & commands_left > 0 & bank_open[b]
    & (b = 0 & c = 0 | m = 3 & v = 0)
    & (row_ready(b) | c = 0 & m = 3 & v = 0)
  ==>
  begin
    commands_left := commands_left - 1;
    write(b, c, m != 2, m != 1, v, false);
  end;
end;

ruleset b : bank_t do
  rule "WR corrupted"
    !quiet & commands_left > 0 & bank_open[b]
  ==>
  begin
    commands_left := commands_left - 1;
    write(b, 0, true, true, 0, true);
  end;
end;

rule "controller stops"
  !quiet
==>
begin
  quiet := true;
end;

-- -----------------------------------------------------------------------------
-- Window close, oldest entry only
-- -----------------------------------------------------------------------------

rule "commit or drop"
  occupancy > 0
==>
begin
  alias e : stage[0] do
    if !e.poisoned & !e.retired then
      assert resident(e.bank, e.row) & row_state[e.bank] != UNLOADING
        "commit into a row that is not resident";
      for l : lane_t do
        if e.mask[l] then
          macro[e.bank][e.col][l] := e.data[l];
        end;
      end;
    end;
  end;
  remove_oldest();
end;

-- -----------------------------------------------------------------------------
-- Row table and engine
-- -----------------------------------------------------------------------------

ruleset b : bank_t do
  rule "start swap"
    engine = IDLE & link = UP & needs_swap(b) & !old_busy(b)
  ==>
  begin
    engine_bank := b;
    if row_state[b] = DIRTY then
      row_state[b] := UNLOADING;
      engine := UNLOAD_HEADER;
    else
      -- marked loading before the first load word reaches the macro
      row_state[b] := LOADING;
      resident_row[b] := open_row[b];
      engine := LOAD_REQUEST;
    end;
  end;
end;

rule "send UNLOAD header"
  engine = UNLOAD_HEADER & link = UP & out_credits > 0
==>
begin
  send_to_emulator(UNLOAD, engine_bank, resident_row[engine_bank]);
  out_frame := COLS;
  engine := UNLOAD_BEAT;
  engine_col := 0;
end;

rule "send UNLOAD data"
  engine = UNLOAD_BEAT & link = UP & out_credits > 0
==>
var beat : beat_t;
begin
  undefine beat;
  beat.kind := DATA;
  beat.data := macro[engine_bank][engine_col];
  beat.filler := false;
  out_credits := out_credits - 1;
  out_frame := out_frame - 1;
  emulator_push(beat);
  if engine_col = COLS-1 then
    engine := UNLOAD_TAIL;
    undefine engine_col;
  else
    engine_col := engine_col + 1;
  end;
end;

rule "send UNLOAD_END"
  engine = UNLOAD_TAIL & link = UP & out_credits > 0
==>
begin
  send_to_emulator(UNLOAD_END, engine_bank, resident_row[engine_bank]);
  engine := UNLOAD_WAIT;
end;

rule "send LOAD_REQ"
  engine = LOAD_REQUEST & link = UP & out_credits > 0
==>
begin
  send_to_emulator(LOAD_REQ, engine_bank, resident_row[engine_bank]);
  engine := LOAD_WAIT;
end;

rule "take beat"
  rx_count > 0
==>
var beat : beat_t;
    b : bank_t;
begin
  beat := rx_fifo[0];
  for i : rx_index_t do
    if i + 1 < rx_count then
      rx_fifo[i] := rx_fifo[i + 1];
    end;
  end;
  rx_count := rx_count - 1;
  undefine rx_fifo[rx_count];
  credit_owed := credit_owed + 1;

  switch beat.kind
  case LOAD_DATA:
    assert engine = LOAD_WAIT & beat.bank = engine_bank
           & beat.row = resident_row[engine_bank] "unexpected LOAD_DATA";
    engine := LOAD_BEAT;
    engine_col := 0;
  case DATA:
    assert engine = LOAD_BEAT "unexpected data beat";
    b := engine_bank;
    macro[b][engine_col] := beat.data;
    word_row[b][engine_col] := resident_row[b];
    if engine_col = COLS-1 then
      row_state[b] := READY;
      engine_idle();
    else
      engine_col := engine_col + 1;
    end;
  case UNLOAD_ACK:
    assert engine = UNLOAD_WAIT & beat.bank = engine_bank
           & beat.row = resident_row[engine_bank] "unexpected UNLOAD_ACK";
    row_state[engine_bank] := READY;
    engine_idle();
  else
    error "unexpected message at the device";
  end;
end;

-- -----------------------------------------------------------------------------
-- Device link end
-- -----------------------------------------------------------------------------

rule "send filler"
  link = RESTARTING & out_frame > 0 & out_credits > 0
==>
var beat : beat_t;
begin
  undefine beat;
  beat.kind := DATA;
  for l : lane_t do
    beat.data[l] := 0;
  end;
  beat.filler := true;
  out_credits := out_credits - 1;
  out_frame := out_frame - 1;
  emulator_push(beat);
end;

-- the count is zeroed again at RESTART_ACK, so it is dropped here
rule "send RESTART"
  link = RESTARTING & out_frame = 0
==>
var beat : beat_t;
begin
  undefine beat;
  beat.kind := RESTART;
  beat.number := next_number;
  next_number := (next_number + 1) % NUMBERS;
  emulator_push(beat);
  out_credits := 0;
  link := WAIT_ACK;
end;

rule "give credit"
  credit_owed > 0 & (link = UP | !CREDIT_HOLD)
==>
begin
  credit_owed := credit_owed - 1;
  emulator_credit();
end;

-- -----------------------------------------------------------------------------
-- Emulator
-- -----------------------------------------------------------------------------

-- a RESTART is answered before the next beat is taken
rule "emulator takes beat"
  emu_count > 0 & emu_ack != ACK_RESTART
==>
var beat : beat_t;
begin
  beat := emu_fifo[0];
  for i : emu_index_t do
    if i + 1 < emu_count then
      emu_fifo[i] := emu_fifo[i + 1];
    end;
  end;
  emu_count := emu_count - 1;
  undefine emu_fifo[emu_count];

  switch beat.kind
  case RESTART:
    -- abort, forget credits, answer, then give credits afresh. A LOAD_DATA
    -- already started is finished first, so the device keeps its framing.
    if FINISH_MESSAGE & emu_state = EMU_LOAD & emu_col > 0 then
      emu_state := EMU_FINISH;
    else
      emulator_idle();
    end;
    emu_credits := 0;
    emu_owed := 0;
    emu_ack := ACK_RESTART;
    emu_number := beat.number;
  case LOAD_REQ:
    assert emu_state = EMU_IDLE & emu_ack = NO_ACK "unexpected LOAD_REQ";
    emu_state := EMU_LOAD;
    emu_bank := beat.bank;
    emu_row := beat.row;
    emu_col := 0;
    emu_owed := emu_owed + 1;
  case UNLOAD:
    assert emu_state = EMU_IDLE & emu_ack = NO_ACK "unexpected UNLOAD";
    emu_state := EMU_UNLOAD;
    emu_bank := beat.bank;
    emu_row := beat.row;
    emu_col := 0;
    emu_owed := emu_owed + 1;
  case DATA:
    assert emu_state = EMU_UNLOAD & emu_col < COLS "unexpected data beat at the emulator";
    emu_buffer[emu_col] := beat.data;
    emu_owed := emu_owed + 1;
    if beat.filler then
      emu_filler := true;
    end;
    emu_col := emu_col + 1;
    if !IMAGE_ON_END & emu_col = COLS then
      write_image();
    end;
  case UNLOAD_END:
    assert emu_state = EMU_UNLOAD & emu_col = COLS "unexpected UNLOAD_END";
    emu_owed := emu_owed + 1;
    if IMAGE_ON_END then
      write_image();
    end;
    emu_ack := ACK_UNLOAD;
    emu_state := EMU_IDLE;
    undefine emu_col;
    undefine emu_buffer;
  else
    error "unexpected message at the emulator";
  end;
end;

rule "emulator sends RESTART_ACK"
  emu_ack = ACK_RESTART & emu_state != EMU_FINISH
==>
var beat : beat_t;
begin
  undefine beat;
  beat.kind := RESTART_ACK;
  beat.number := emu_number;
  emu_ack := NO_ACK;
  undefine emu_number;
  device_input(beat, RESTART_ACK);
  emu_owed := EMU_PLACES;
end;

rule "emulator sends UNLOAD_ACK"
  emu_ack = ACK_UNLOAD & emu_credits > 0
==>
begin
  send_to_device(UNLOAD_ACK, emu_bank, emu_row, UNLOAD_ACK);
  emu_ack := NO_ACK;
  emulator_idle();
end;

rule "emulator sends LOAD_DATA header"
  emu_state = EMU_LOAD & emu_col = 0 & emu_credits > 0
==>
begin
  send_to_device(LOAD_DATA, emu_bank, emu_row, LOAD_DATA);
  emu_col := 1;
end;

ruleset read_as : beat_kind_t do
  rule "emulator sends LOAD_DATA beat"
    emu_state = EMU_LOAD & emu_col > 0 & emu_credits > 0
    & (read_as = DATA | !KEEP_FRAMING & (read_as = RESTART_ACK | read_as = LOAD_DATA))
  ==>
  var beat : beat_t;
  begin
    undefine beat;
    beat.kind := DATA;
    beat.data := image[emu_bank][emu_row][emu_col - 1];
    emu_credits := emu_credits - 1;
    device_input(beat, read_as);
    if emu_col = COLS then
      emulator_idle();
    else
      emu_col := emu_col + 1;
    end;
  end;
end;

-- the device discards these at its input, so they need no credit
rule "emulator finishes LOAD_DATA"
  emu_state = EMU_FINISH
==>
var beat : beat_t;
begin
  undefine beat;
  beat.kind := DATA;
  beat.data := image[emu_bank][emu_row][emu_col - 1];
  device_input(beat, DATA);
  if emu_col = COLS then
    emulator_idle();
  else
    emu_col := emu_col + 1;
  end;
end;

rule "emulator gives credit"
  emu_owed > 0
==>
begin
  emu_owed := emu_owed - 1;
  device_credit();
end;

-- -----------------------------------------------------------------------------
-- Resets
-- -----------------------------------------------------------------------------

rule "core reset"
  !quiet & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for b : bank_t do
    bank_open[b] := false;
    undefine open_row[b];
    row_state[b] := EMPTY;
    undefine resident_row[b];
  end;
  undefine macro;
  undefine word_row;
  undefine stage;
  occupancy := 0;
  engine_idle();
  clear_rx_fifo();
  credit_owed := 0;
  if !KEEP_FRAMING then
    in_frame := 0;
  end;
  link := RESTARTING;
  expected_lost := true;
end;

rule "host reset"
  !quiet & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  -- transfer in flight is aborted at both ends
  switch engine
  case UNLOAD_HEADER, UNLOAD_BEAT, UNLOAD_TAIL, UNLOAD_WAIT:
    row_state[engine_bank] := DIRTY;
  case LOAD_REQUEST, LOAD_WAIT, LOAD_BEAT:
    row_state[engine_bank] := EMPTY;
    undefine resident_row[engine_bank];
  else
  end;
  engine_idle();
  clear_rx_fifo();
  in_frame := 0;
  credit_owed := 0;
  out_credits := 0;
  out_frame := 0;
  next_number := 0;
  link := RESTARTING;

  clear_emu_fifo();
  emulator_idle();
  emu_ack := NO_ACK;
  undefine emu_number;
  emu_credits := 0;
  emu_owed := 0;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

-- Only one byte carries data, so the data checks look at it alone.
invariant "read returns the youngest clean write"
  row_ready(0) -> read_lane(0, 0, 0) = expected[0][open_row[0]][0][0];

invariant "no write lost or duplicated"
  expected_lost |
  forall r : row_t do
    final_lane(0, r, 0, 0) = expected[0][r][0][0]
  end;

invariant "clean row equals the image"
  forall b : bank_t do forall c : col_t do
    row_state[b] = READY -> macro[b][c] = image[b][resident_row[b]][c]
  end end;

invariant "resident row never partly loaded"
  forall b : bank_t do forall c : col_t do
    (row_state[b] = READY | row_state[b] = DIRTY | row_state[b] = UNLOADING)
    -> word_row[b][c] = resident_row[b]
  end end;

invariant "staging entries of a bank belong to its resident row"
  forall i : slot_t do
    (i < occupancy & !stage[i].poisoned & !stage[i].retired)
    -> resident(stage[i].bank, stage[i].row)
  end;

invariant "link up only once every RESTART is answered"
  link = UP -> !restart_unanswered();

liveness "drains once the controller stops"
  quiet & link = UP & engine = IDLE & occupancy = 0
  & rx_count = 0 & emu_count = 0 & emu_state = EMU_IDLE & emu_ack = NO_ACK
  & credit_owed = 0 & emu_owed = 0
  & emu_credits = RX_PLACES & out_credits = EMU_PLACES
  & forall b : bank_t do bank_open[b] -> row_ready(b) end;

-- ============================================================================
-- pipeline.m
-- Cycle model of the tag pipeline, tracker and bank queue
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Constants
-- ----------------------------------------------------------------------------

const
  TILES      : 2;
  CLASSES    : 1;
  ENTRIES    : 2;
  SETS       : 2;
  WAYS       : 2;
  SET0_LINES : 3;
  SET1_LINES : 0;
  LINES      : SET0_LINES + SET1_LINES;
  LOG_DEPTH  : 2;
  CMD_DEPTH  : 2;
  FIFO_DEPTH : 1;
  LIMIT      : 2;
  UPSETS     : 0;

  -- Start states of this run, one per watched line
  FIRST_WATCHED_LINE : 0;
  LAST_WATCHED_LINE  : LINES - 1;

  -- Fix switches. Each one set to false must make the run fail.
  FIX_BARRIER               : true;
  FIX_DROP_CORRECTION       : true;
  FIX_PLRU_WRITE_WINDOW     : true;
  FIX_SET_ORDER             : true;
  FIX_REPLAY_PASSES_WAITERS : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Tile     : scalarset(TILES);
  Entry    : 0..ENTRIES-1;
  Class    : 0..CLASSES-1;
  SetIndex : 0..SETS-1;
  WayIndex : 0..WAYS-1;
  Line     : 0..LINES-1;
  Bit      : 0..1;
  LogIndex : 0..LOG_DEPTH-1;

  Opcode : enum { ReadLine, WriteFull };

  TagWord : record
    valid : boolean;
    dirty : boolean;
    line  : Line;
    upset : boolean;
  end;

  PlruUpdate : record
    valid : boolean;
    set   : SetIndex;
    value : WayIndex;
  end;

  -- Pipeline operation, T2 to T4
  OpKind : enum { Empty, Request, TagWrite, Correction };
  OpSource : enum { Port, ReplayRegister, WaitingEntry };

  Operation : record
    kind     : OpKind;
    source   : OpSource;
    tile     : Tile;
    class    : Class;
    op       : Opcode;
    line     : Line;
    granted  : boolean;
    entry    : Entry;
    snapshot : array [WayIndex] of TagWord;
    plru     : WayIndex;
  end;

  CorrectionWrite : record
    valid : boolean;
    set   : SetIndex;
    way   : WayIndex;
    word  : TagWord;
  end;

  -- Tracker
  Phase : enum {
    Free, Reserved, Waiting, Replaying,
    IssueWait, FillWait, DataWait, TagWriteRequest, TagWriteBusy, VictimWait
  };

  -- Waiting entry: blocker held, blocker released, wake registered, ready
  WakeStep : enum { Blocked, Released, Woken, Ready };

  TrackerEntry : record
    phase         : Phase;
    tile          : Tile;
    class         : Class;
    op            : Opcode;
    line          : Line;
    way           : WayIndex;
    dirtyHit      : boolean;
    victimLine    : Line;
    victimPending : boolean;
    tail          : boolean;
    blocker       : Entry;
    wake          : WakeStep;
  end;

  ClassLog : record
    count  : 0..LOG_DEPTH;
    source : array [LogIndex] of Tile;
  end;

  -- Bank command queue
  CommandKind : enum { LineRead, VictimRead, Barrier };

  Command : record
    kind  : CommandKind;
    set   : SetIndex;
    way   : WayIndex;
    tile  : Tile;
    entry : Entry;
  end;

  -- Data in FIFO and the single write buffer slot
  DataBeat : record
    valid : boolean;
    entry : Entry;
    data  : Bit;
  end;

  Writeback : record
    pending : boolean;
    line    : Line;
    data    : Bit;
  end;

  -- Tiles answer at once, so only their own state is kept
  TileState : enum { Idle, Sent, Refused, Granted, Resent, HasDBID, WaitComp };

  TileRecord : record
    state    : TileState;
    class    : Class;
    op       : Opcode;
    line     : Line;
    entry    : Entry;
    expected : Bit;
    ahead    : array [Tile] of boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Tag pipeline
  portRequest    : Operation;
  stage          : array [2..4] of Operation;
  replayRegister : Operation;
  correction     : CorrectionWrite;
  tags           : array [SetIndex] of array [WayIndex] of TagWord;
  plru           : array [SetIndex] of WayIndex;
  plruWrite      : PlruUpdate;
  plruWritten    : array [0..1] of PlruUpdate;
  upsetsLeft     : 0..UPSETS;

  -- Tracker and grants
  tracker        : array [Entry] of TrackerEntry;
  classLog       : array [Class] of ClassLog;
  lastFreedClass : Class;

  -- Bank and data paths
  commandCount   : 0..CMD_DEPTH;
  commandQueue   : array [0..CMD_DEPTH-1] of Command;
  dataCredits    : 0..2;
  dataOutBusy    : boolean;
  arrayBusy      : 0..2;
  fifoCount      : 0..FIFO_DEPTH;
  fifo           : array [0..FIFO_DEPTH-1] of DataBeat;
  slot           : DataBeat;
  dataArray      : array [SetIndex] of array [WayIndex] of Bit;

  -- Memory and tiles
  memory         : array [Line] of Bit;
  fillPending    : array [Entry] of boolean;
  writeback      : array [Entry] of Writeback;
  tiles          : array [Tile] of TileRecord;
  environmentUsed: boolean;

  -- Reference values
  watched        : Line;
  newest         : array [Line] of Bit;
  plruReference  : array [SetIndex] of WayIndex;
  waitedEarlier  : array [Entry] of array [Entry] of boolean;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------

function SetOf(line: Line): SetIndex;
begin
  if line < SET0_LINES then
    return 0;
  end;
  return 1;
end;

function IsActive(phase: Phase): boolean;
begin
  return phase != Free & phase != Reserved & phase != Waiting & phase != Replaying;
end;

function HoldsSet(entry: Entry; set: SetIndex): boolean;
begin
  return tracker[entry].phase != Free & tracker[entry].phase != Reserved
       & SetOf(tracker[entry].line) = set;
end;

function AnyHoldsSet(set: SetIndex): boolean;
begin
  return exists e : Entry do HoldsSet(e, set) endexists;
end;

function ActiveHoldsSet(set: SetIndex; except: Entry): boolean;
begin
  return exists e : Entry do
    e != except & IsActive(tracker[e].phase) & SetOf(tracker[e].line) = set
  endexists;
end;

function OtherHoldsSet(set: SetIndex; except: Entry): boolean;
begin
  return exists e : Entry do e != except & HoldsSet(e, set) endexists;
end;

function IsQueued(entry: Entry; set: SetIndex): boolean;
begin
  return (tracker[entry].phase = Waiting | tracker[entry].phase = Replaying)
       & SetOf(tracker[entry].line) = set;
end;

function ActiveEntry(set: SetIndex; except: Entry): Entry;
begin
  for e : Entry do
    if e != except & IsActive(tracker[e].phase) then
      if SetOf(tracker[e].line) = set then
        return e;
      end;
    end;
  end;
  error "no active entry holds the set";
end;

function NewestEntry(set: SetIndex; except: Entry): Entry;
begin
  for e : Entry do
    if e != except & HoldsSet(e, set) then
      if tracker[e].tail then
        return e;
      end;
    end;
  end;
  error "no newest entry in a busy set";
end;

function Holds(class: Class): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e : Entry do
    if tracker[e].phase != Free & tracker[e].class = class then
      count := count + 1;
    end;
  end;
  return count;
end;

function Limit(class: Class): 0..ENTRIES;
begin
  return LIMIT;
end;

function Eligible(class: Class): boolean;
begin
  return classLog[class].count > 0 & Holds(class) < Limit(class);
end;

function FreeEntryExists(): boolean;
begin
  return exists e : Entry do tracker[e].phase = Free endexists;
end;

function IsHit(operation: Operation): boolean;
begin
  return exists w : WayIndex do
    operation.snapshot[w].valid & operation.snapshot[w].line = operation.line
  endexists;
end;

function HitIndex(operation: Operation): WayIndex;
begin
  for w : WayIndex do
    if operation.snapshot[w].valid then
      if operation.snapshot[w].line = operation.line then
        return w;
      end;
    end;
  end;
  error "no hit way";
end;

function HasUpset(operation: Operation): boolean;
begin
  return exists w : WayIndex do operation.snapshot[w].upset endexists;
end;

function Pushes(operation: Operation): boolean;
begin
  return operation.kind = Request | operation.kind = TagWrite;
end;

-- ----------------------------------------------------------------------------
-- Tracker and grant actions
-- ----------------------------------------------------------------------------

procedure PushCommand(kind: CommandKind; set: SetIndex; way: WayIndex; tile: Tile; entry: Entry;
                      useTile: boolean; useEntry: boolean);
begin
  assert commandCount < CMD_DEPTH "command queue overflow past admission";
  undefine commandQueue[commandCount];
  commandQueue[commandCount].kind := kind;
  commandQueue[commandCount].set := set;
  commandQueue[commandCount].way := way;
  if useTile then
    commandQueue[commandCount].tile := tile;
  end;
  if useEntry then
    commandQueue[commandCount].entry := entry;
  end;
  commandCount := commandCount + 1;
end;

procedure Grant(entry: Entry; class: Class);
var tile: Tile;
    count: 0..LOG_DEPTH;
begin
  count := classLog[class].count;
  tile := classLog[class].source[0];
  for i := 0 to LOG_DEPTH - 2 do
    if i + 1 < count then
      classLog[class].source[i] := classLog[class].source[i + 1];
    end;
  end;
  classLog[class].count := count - 1;
  undefine classLog[class].source[count - 1];

  -- order check against the refusals seen by the tiles
  if tiles[tile].state != Refused then
    error "CreditGrant to a tile that holds no refused request";
  end;
  for other : Tile do
    assert !tiles[tile].ahead[other] "grant out of log order";
  end;
  undefine tiles[tile].ahead;
  for other : Tile do
    if other != tile & tiles[other].state = Refused & tiles[other].class = class then
      tiles[other].ahead[tile] := false;
    end;
  end;
  tiles[tile].state := Granted;

  undefine tracker[entry];
  tracker[entry].phase := Reserved;
  tracker[entry].tile := tile;
  tracker[entry].class := class;
end;

procedure Release(entry: Entry);
begin
  for e : Entry do
    if e != entry & tracker[e].phase = Waiting then
      if tracker[e].wake = Blocked & tracker[e].blocker = entry then
        tracker[e].wake := Released;
      end;
    end;
  end;
  lastFreedClass := tracker[entry].class;
  undefine tracker[entry];
  tracker[entry].phase := Free;
end;

procedure Refuse(operation: Operation);
var count: 0..LOG_DEPTH;
begin
  count := classLog[operation.class].count;
  assert count < LOG_DEPTH "class log overflow";
  alias tile : tiles[operation.tile] do
    if tile.state != Sent then
      error "refusal of a request that is not outstanding";
    end;
    for other : Tile do
      tile.ahead[other] := false;
    end;
    for i : LogIndex do
      if i < count then
        assert classLog[operation.class].source[i] != operation.tile "tile logged twice";
        tile.ahead[classLog[operation.class].source[i]] := true;
      end;
    end;
    tile.state := Refused;
  end;
  classLog[operation.class].source[count] := operation.tile;
  classLog[operation.class].count := count + 1;
end;

procedure IssueCorrection(operation: Operation);
begin
  for w : WayIndex do
    if operation.snapshot[w].upset & !correction.valid then
      correction.valid := true;
      correction.set := SetOf(operation.line);
      correction.way := w;
      correction.word := operation.snapshot[w];
      correction.word.upset := false;
    end;
  end;
end;

procedure Touch(set: SetIndex; way: WayIndex; var update: PlruUpdate);
begin
  update.valid := true;
  update.set := set;
  update.value := 1 - way;
  plruReference[set] := 1 - way;
end;

procedure Serve(operation: Operation; way: WayIndex; var update: PlruUpdate);
begin
  tiles[operation.tile].expected := newest[operation.line];
  PushCommand(LineRead, SetOf(operation.line), way, operation.tile, 0, true, false);
  Touch(SetOf(operation.line), way, update);
end;

procedure Proceed(entry: Entry);
begin
  if tracker[entry].op = ReadLine then
    fillPending[entry] := true;
    tracker[entry].phase := FillWait;
  else
    tiles[tracker[entry].tile].state := HasDBID;
    tiles[tracker[entry].tile].entry := entry;
    tracker[entry].phase := DataWait;
  end;
end;

procedure Allocate(entry: Entry; operation: Operation; var update: PlruUpdate);
var set: SetIndex;
    way: WayIndex;
    hit: boolean;
    found: boolean;
    tail: boolean;
begin
  set := SetOf(operation.line);
  hit := IsHit(operation);

  -- victim: lowest invalid way, else PLRU
  if hit then
    way := HitIndex(operation);
  else
    found := false;
    for w : WayIndex do
      if !found & !operation.snapshot[w].valid then
        way := w;
        found := true;
      end;
    end;
    if !found then
      assert operation.plru = plruReference[set] "PLRU victim from a stale PLRU value";
      way := operation.plru;
    end;
  end;

  -- A replay keeps its place in the set, any other allocation joins at the end
  tail := operation.source != WaitingEntry | tracker[entry].tail;
  undefine tracker[entry];
  tracker[entry].tail := tail;
  tracker[entry].tile := operation.tile;
  tracker[entry].class := operation.class;
  tracker[entry].op := operation.op;
  tracker[entry].line := operation.line;
  tracker[entry].way := way;
  tracker[entry].dirtyHit := hit & operation.snapshot[way].dirty;
  tracker[entry].victimPending := false;
  tracker[entry].phase := IssueWait;
  if operation.op = ReadLine then
    tiles[operation.tile].expected := newest[operation.line];
  end;
  Touch(set, way, update);

  cover "allocation behind a queued read of its way"
    exists i : 0..CMD_DEPTH-1 do
      i < commandCount & commandQueue[i].kind = LineRead
      & commandQueue[i].set = set & commandQueue[i].way = way
    endexists;

  -- victim read or barrier
  if !hit & operation.snapshot[way].valid & operation.snapshot[way].dirty then
    tracker[entry].victimLine := operation.snapshot[way].line;
    PushCommand(VictimRead, set, way, operation.tile, entry, false, true);
  else
    PushCommand(Barrier, set, way, operation.tile, entry, false, true);
  end;

  -- Without the fix the entry goes on before its queue item issues
  if !FIX_BARRIER then
    Proceed(entry);
  end;
end;

-- ----------------------------------------------------------------------------
-- Per-set queue of waiting entries
-- ----------------------------------------------------------------------------

procedure Enqueue(entry: Entry; operation: Operation; replay: boolean; busy: boolean);
var set: SetIndex;
    blocker: Entry;
begin
  set := SetOf(operation.line);

  if busy then
    if ActiveHoldsSet(set, entry) & (replay | !FIX_SET_ORDER) then
      blocker := ActiveEntry(set, entry);
    else
      blocker := NewestEntry(set, entry);
    end;
    cover "granted request waits for its set" !replay;
    cover "granted request waits behind a waiting entry"
      !replay & !IsActive(tracker[blocker].phase);
  elsif HasUpset(operation) then
    IssueCorrection(operation);
  end;

  -- join at the end, order reference
  if !replay then
    for e : Entry do
      if e != entry & HoldsSet(e, set) then
        tracker[e].tail := false;
      end;
    end;
    tracker[entry].tail := true;
    undefine waitedEarlier[entry];
    for e : Entry do
      waitedEarlier[entry][e] := e != entry & IsQueued(e, set);
    end;
  end;

  tracker[entry].op := operation.op;
  tracker[entry].line := operation.line;
  tracker[entry].phase := Waiting;
  if busy then
    tracker[entry].blocker := blocker;
    tracker[entry].wake := Blocked;
  else
    undefine tracker[entry].blocker;
    tracker[entry].wake := Ready;
  end;
end;

-- Only a replay may pass an entry of its set, and never one that waited first
procedure LeaveQueue(entry: Entry; set: SetIndex; replay: boolean);
begin
  for e : Entry do
    if e != entry & IsQueued(e, set) then
      assert replay & !waitedEarlier[entry][e] "waiting entry served out of order";
    end;
  end;
  cover "replay passes an entry waiting behind it"
    replay & exists e : Entry do e != entry & IsQueued(e, set) endexists;

  if replay then
    undefine waitedEarlier[entry];
    for e : Entry do
      if e != entry & IsQueued(e, set) then
        waitedEarlier[e][entry] := false;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- T4 outcome
-- ----------------------------------------------------------------------------

procedure StageT4(operation: Operation; var update: PlruUpdate);
var set: SetIndex;
    way: WayIndex;
    hit: boolean;
    entry: Entry;
    found: boolean;
    refused: boolean;
    replay: boolean;
    busy: boolean;
begin
  undefine update;
  update.valid := false;

  switch operation.kind
  case Empty, Correction:

  -- completing tag write
  case TagWrite:
    entry := operation.entry;
    alias tracked : tracker[entry] do
      if tracked.op = ReadLine then
        PushCommand(LineRead, SetOf(tracked.line), tracked.way, tracked.tile, 0, true, false);
      else
        undefine tiles[tracked.tile];
        tiles[tracked.tile].state := Idle;
      end;
      if tracked.victimPending then
        tracked.phase := VictimWait;
      else
        Release(entry);
      end;
    end;

  case Request:
    set := SetOf(operation.line);
    hit := IsHit(operation);
    if hit then
      way := HitIndex(operation);
    end;

    -- granted request or waiting entry replay
    if operation.source = WaitingEntry | operation.granted then
      replay := operation.source = WaitingEntry;
      if replay then
        entry := operation.entry;
      else
        found := false;
        for e : Entry do
          if tracker[e].phase = Reserved & tracker[e].tile = operation.tile
             & tracker[e].class = operation.class then
            entry := e;
            found := true;
          end;
        end;
        if !found then
          error "granted request without a reservation";
        end;
      end;

      -- A replay heads the queue of its set, so only an active entry holds
      -- it back. The entries waiting behind it would hold it forever.
      if replay then
        busy := ActiveHoldsSet(set, entry)
              | (!FIX_REPLAY_PASSES_WAITERS & OtherHoldsSet(set, entry));
      elsif FIX_SET_ORDER then
        busy := OtherHoldsSet(set, entry);
      else
        busy := ActiveHoldsSet(set, entry);
      end;

      -- A granted request with a tag error is never refused. It corrects
      -- the word when its set is free and then waits for its own replay.
      if busy | HasUpset(operation) then
        Enqueue(entry, operation, replay, busy);
      else
        LeaveQueue(entry, set, replay);
        if operation.op = ReadLine & hit then
          Serve(operation, way, update);
          Release(entry);
        else
          Allocate(entry, operation, update);
        end;
      end;

    -- new request or error replay
    else
      refused := AnyHoldsSet(set);
      if !refused & !(operation.op = ReadLine & hit) then
        refused := !FreeEntryExists()
                 | Holds(operation.class) >= Limit(operation.class)
                 | classLog[operation.class].count > 0;
      end;
      if !refused & HasUpset(operation) & replayRegister.kind = Empty & !correction.valid then
        IssueCorrection(operation);
        replayRegister := operation;
        replayRegister.source := ReplayRegister;
      elsif refused | HasUpset(operation) then
        if !FIX_DROP_CORRECTION & HasUpset(operation) then
          IssueCorrection(operation);
        end;
        Refuse(operation);
      elsif operation.op = ReadLine & hit then
        Serve(operation, way, update);
      else
        found := false;
        for e : Entry do
          if !found & tracker[e].phase = Free then
            entry := e;
            found := true;
          end;
        end;
        Allocate(entry, operation, update);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Command queue and bank
-- ----------------------------------------------------------------------------

procedure PopCommand();
begin
  for i := 0 to CMD_DEPTH - 2 do
    if i + 1 < commandCount then
      commandQueue[i] := commandQueue[i + 1];
    end;
  end;
  commandCount := commandCount - 1;
  undefine commandQueue[commandCount];
end;

procedure IssueCommand(queued: 0..CMD_DEPTH; var readIssued: boolean);
var head: Command;
    second: Command;
    data: Bit;
begin
  readIssued := false;
  if commandCount = 0 then
    return;
  end;
  head := commandQueue[0];

  if head.kind = Barrier then
    PopCommand();
    if FIX_BARRIER then
      Proceed(head.entry);
    end;
    return;
  end;

  -- Reads need both data out cycles and two credits, and wait while the
  -- full write buffer asks for a gap.
  if dataOutBusy | dataCredits < 2 | slot.valid then
    return;
  end;
  PopCommand();
  readIssued := true;
  dataOutBusy := true;
  dataCredits := 0;
  data := dataArray[head.set][head.way];

  if head.kind = VictimRead then
    alias tracked : tracker[head.entry] do
      assert data = newest[tracked.victimLine] "victim read returned data other than the newest";
      writeback[head.entry].pending := true;
      writeback[head.entry].line := tracked.victimLine;
      writeback[head.entry].data := data;
      tracked.victimPending := true;
      if FIX_BARRIER then
        Proceed(head.entry);
      end;
    end;
  else
    alias tile : tiles[head.tile] do
      if !((tile.state = Sent | tile.state = Resent) & tile.op = ReadLine) then
        error "read data not expected";
      end;
      assert data = tile.expected "read returned data other than the newest";
      undefine tile;
      tile.state := Idle;
    end;

    -- The barrier must have been queued at the start of the cycle, because
    -- the queue reads its second row through a registered pointer.
    if queued >= 2 & commandQueue[0].kind = Barrier then
      cover "barrier issues with the line read ahead of it" true;
      second := commandQueue[0];
      PopCommand();
      if FIX_BARRIER then
        Proceed(second.entry);
      end;
    end;
  end;
end;

procedure BankDone(entry: Entry);
begin
  alias tracked : tracker[entry] do
    if tracked.op = WriteFull then
      newest[tracked.line] := dataArray[SetOf(tracked.line)][tracked.way];
    end;
    if tracked.dirtyHit then
      cover "dirty write hit released without tag write" true;
      undefine tiles[tracked.tile];
      tiles[tracked.tile].state := Idle;
      Release(entry);
    else
      tracked.phase := TagWriteRequest;
    end;
  end;
end;

procedure StepBank(readIssued: boolean);
var drained: boolean;
begin
  -- drain the slot in a cycle with no array read
  drained := false;
  if slot.valid & arrayBusy = 0 & !readIssued then
    alias tracked : tracker[slot.entry] do
      dataArray[SetOf(tracked.line)][tracked.way] := slot.data;
    end;
    BankDone(slot.entry);
    undefine slot;
    slot.valid := false;
    drained := true;
  end;

  -- claim the slot when the line reaches the bank
  if !slot.valid & !drained & fifoCount > 0 then
    alias tracked : tracker[fifo[0].entry] do
      if tracked.phase != FillWait & tracked.phase != DataWait then
        error "data in for an entry that waits for no data";
      end;
    end;
    slot := fifo[0];
    for i : 0..FIFO_DEPTH-1 do
      if i + 1 < fifoCount then
        fifo[i] := fifo[i + 1];
      end;
    end;
    fifoCount := fifoCount - 1;
    undefine fifo[fifoCount];
  end;

  if readIssued then
    arrayBusy := 2;
  elsif arrayBusy > 0 then
    arrayBusy := arrayBusy - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- T1 arbitration
-- ----------------------------------------------------------------------------

procedure ReadTags(var operation: Operation);
var set: SetIndex;
begin
  set := SetOf(operation.line);
  for w : WayIndex do
    operation.snapshot[w] := tags[set][w];
  end;
  operation.plru := plru[set];
end;

function CommandPlaceFree(): boolean;
var reserved: 0..CMD_DEPTH + 3;
begin
  reserved := commandCount;
  for s := 2 to 4 do
    if Pushes(stage[s]) then
      reserved := reserved + 1;
    end;
  end;
  return reserved < CMD_DEPTH;
end;

procedure StageT1(var next: Operation);
var chosen: boolean;
begin
  undefine next;
  next.kind := Empty;
  chosen := false;

  -- correction write
  if correction.valid then
    alias word : tags[correction.set][correction.way] do
      word := correction.word;
    end;
    undefine correction;
    correction.valid := false;
    next.kind := Correction;
    chosen := true;
  end;

  if !chosen & !CommandPlaceFree() then
    chosen := true;
  end;

  -- completing tag write of an entry
  for e : Entry do
    if !chosen & tracker[e].phase = TagWriteRequest then
      alias tracked : tracker[e] do
        tags[SetOf(tracked.line)][tracked.way].valid := true;
        tags[SetOf(tracked.line)][tracked.way].dirty := tracked.op = WriteFull;
        tags[SetOf(tracked.line)][tracked.way].line := tracked.line;
        tags[SetOf(tracked.line)][tracked.way].upset := false;
        tracked.phase := TagWriteBusy;
      end;
      next.kind := TagWrite;
      next.entry := e;
      chosen := true;
    end;
  end;

  -- error replay register
  if !chosen & replayRegister.kind != Empty then
    next := replayRegister;
    undefine replayRegister;
    replayRegister.kind := Empty;
    ReadTags(next);
    chosen := true;
  end;

  -- waiting entry woken by the entry ahead of it
  for e : Entry do
    if !chosen & tracker[e].phase = Waiting then
      if tracker[e].wake = Ready then
        cover "waiting entry replayed" true;
        next.kind := Request;
        next.source := WaitingEntry;
        next.tile := tracker[e].tile;
        next.class := tracker[e].class;
        next.op := tracker[e].op;
        next.line := tracker[e].line;
        next.granted := true;
        next.entry := e;
        ReadTags(next);
        tracker[e].phase := Replaying;
        undefine tracker[e].blocker;
        undefine tracker[e].wake;
        chosen := true;
      end;
    end;
  end;

  -- new request from T0
  if !chosen & portRequest.kind != Empty then
    next := portRequest;
    undefine portRequest;
    portRequest.kind := Empty;
    ReadTags(next);
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

function SameSet(update: PlruUpdate; operation: Operation): boolean;
begin
  if !update.valid | operation.kind != Request then
    return false;
  end;
  return update.set = SetOf(operation.line);
end;

rule "clock"
  true
==>
var update: PlruUpdate;
    next: Operation;
    readIssued: boolean;
    queued: 0..CMD_DEPTH;
    class: Class;
    found: boolean;
begin
  queued := commandCount;

  -- T1 works on the registers as they were at the start of the cycle
  StageT1(next);

  -- T4
  StageT4(stage[4], update);

  -- T3 PLRU forwarding, newest source first
  if SameSet(update, stage[3]) then
    stage[3].plru := update.value;
  elsif SameSet(plruWrite, stage[3]) then
    stage[3].plru := plruWrite.value;
  elsif FIX_PLRU_WRITE_WINDOW & SameSet(plruWritten[0], stage[3]) then
    stage[3].plru := plruWritten[0].value;
  elsif FIX_PLRU_WRITE_WINDOW & SameSet(plruWritten[1], stage[3]) then
    stage[3].plru := plruWritten[1].value;
  end;

  -- grant rule, after T4 allocation
  if exists c : Class do Eligible(c) endexists & FreeEntryExists() then
    found := false;
    for i := 0 to CLASSES - 1 do
      if !found & Eligible((lastFreedClass + i) % CLASSES) then
        class := (lastFreedClass + i) % CLASSES;
        found := true;
      end;
    end;
    cover "grant to a class holding no entry" Holds(class) = 0;
    found := false;
    for e : Entry do
      if !found & tracker[e].phase = Free then
        Grant(e, class);
        found := true;
      end;
    end;
  end;

  -- bank command queue and bank
  IssueCommand(queued, readIssued);
  if dataOutBusy & !readIssued then
    dataOutBusy := false;
  end;
  StepBank(readIssued);

  -- shift
  stage[4] := stage[3];
  stage[3] := stage[2];
  stage[2] := next;

  -- PLRU write after the T1 read of this cycle
  if plruWrite.valid then
    plru[plruWrite.set] := plruWrite.value;
  end;
  plruWritten[1] := plruWritten[0];
  plruWritten[0] := plruWrite;
  plruWrite := update;

  -- The wake of a release passes a register, as in the tag RTL, so T1 takes
  -- the woken entry two cycles after the release at the earliest.
  for e : Entry do
    if tracker[e].phase = Waiting then
      if tracker[e].wake = Woken then
        tracker[e].wake := Ready;
      elsif tracker[e].wake = Released then
        tracker[e].wake := Woken;
      end;
    end;
  end;

  environmentUsed := false;
end;

-- ----------------------------------------------------------------------------
-- Environment, at most one event per cycle
-- ----------------------------------------------------------------------------

ruleset tile : Tile; class : Class; op : Opcode; line : Line do
  rule "tile sends request"
    !environmentUsed & tiles[tile].state = Idle & portRequest.kind = Empty
  ==>
  begin
    undefine portRequest;
    portRequest.kind := Request;
    portRequest.source := Port;
    portRequest.tile := tile;
    portRequest.class := class;
    portRequest.op := op;
    portRequest.line := line;
    portRequest.granted := false;
    tiles[tile].state := Sent;
    tiles[tile].class := class;
    tiles[tile].op := op;
    tiles[tile].line := line;
    environmentUsed := true;
  end;
end;

ruleset tile : Tile do
  rule "tile resends granted request"
    !environmentUsed & tiles[tile].state = Granted & portRequest.kind = Empty
  ==>
  begin
    undefine portRequest;
    portRequest.kind := Request;
    portRequest.source := Port;
    portRequest.tile := tile;
    portRequest.class := tiles[tile].class;
    portRequest.op := tiles[tile].op;
    portRequest.line := tiles[tile].line;
    portRequest.granted := true;
    tiles[tile].state := Resent;
    environmentUsed := true;
  end;

  -- A write to the watched line flips its newest value, so that any stale
  -- copy differs. Other lines always hold 0 to keep the state space small.
  rule "tile sends write data"
    !environmentUsed & tiles[tile].state = HasDBID & fifoCount < FIFO_DEPTH
  ==>
  begin
    fifo[fifoCount].valid := true;
    fifo[fifoCount].entry := tiles[tile].entry;
    if tiles[tile].line = watched then
      fifo[fifoCount].data := 1 - newest[tiles[tile].line];
    else
      fifo[fifoCount].data := 0;
    end;
    fifoCount := fifoCount + 1;
    tiles[tile].state := WaitComp;
    environmentUsed := true;
  end;
end;

ruleset entry : Entry do
  rule "memory returns fill"
    !environmentUsed & fillPending[entry] & fifoCount < FIFO_DEPTH
  ==>
  begin
    fifo[fifoCount].valid := true;
    fifo[fifoCount].entry := entry;
    fifo[fifoCount].data := memory[tracker[entry].line];
    fifoCount := fifoCount + 1;
    fillPending[entry] := false;
    environmentUsed := true;
  end;

  rule "memory completes writeback"
    !environmentUsed & writeback[entry].pending
  ==>
  begin
    memory[writeback[entry].line] := writeback[entry].data;
    undefine writeback[entry];
    writeback[entry].pending := false;
    if !tracker[entry].victimPending then
      error "memory Comp not expected";
    end;
    tracker[entry].victimPending := false;
    if tracker[entry].phase = VictimWait then
      Release(entry);
    end;
    environmentUsed := true;
  end;
end;

-- Credits come back only while a read waits for them
rule "dat_out credit returns"
  !environmentUsed & dataCredits < 2 & commandCount > 0 & commandQueue[0].kind != Barrier
==>
begin
  dataCredits := dataCredits + 1;
  environmentUsed := true;
end;

-- Upsets only in set 0, the set that can evict
ruleset way : WayIndex do
  rule "tag upset"
    !environmentUsed & upsetsLeft > 0
  ==>
  begin
    tags[0][way].upset := true;
    upsetsLeft := upsetsLeft - 1;
    environmentUsed := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

ruleset line : FIRST_WATCHED_LINE..LAST_WATCHED_LINE do
startstate "after initialization"
begin
  watched := line;
  undefine portRequest;
  portRequest.kind := Empty;
  for s := 2 to 4 do
    undefine stage[s];
    stage[s].kind := Empty;
  end;
  undefine replayRegister;
  replayRegister.kind := Empty;
  undefine correction;
  correction.valid := false;
  for s : SetIndex do
    for w : WayIndex do
      undefine tags[s][w];
      tags[s][w].valid := false;
      tags[s][w].dirty := false;
      tags[s][w].upset := false;
      undefine dataArray[s][w];
    end;
    plru[s] := 0;
    plruReference[s] := 0;
  end;
  undefine plruWrite;
  plruWrite.valid := false;
  for i := 0 to 1 do
    undefine plruWritten[i];
    plruWritten[i].valid := false;
  end;
  upsetsLeft := UPSETS;

  for e : Entry do
    undefine tracker[e];
    tracker[e].phase := Free;
    fillPending[e] := false;
    undefine writeback[e];
    writeback[e].pending := false;
  end;
  undefine waitedEarlier;
  for c : Class do
    classLog[c].count := 0;
    undefine classLog[c].source;
  end;
  lastFreedClass := 0;

  commandCount := 0;
  undefine commandQueue;
  dataCredits := 2;
  dataOutBusy := false;
  arrayBusy := 0;
  fifoCount := 0;
  undefine fifo;
  undefine slot;
  slot.valid := false;

  for l : Line do
    memory[l] := 0;
    newest[l] := 0;
  end;
  for t : Tile do
    undefine tiles[t];
    tiles[t].state := Idle;
  end;
  environmentUsed := false;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one transaction per set"
  forall e : Entry do
    forall f : Entry do
      (e != f & IsActive(tracker[e].phase) & IsActive(tracker[f].phase))
        -> SetOf(tracker[e].line) != SetOf(tracker[f].line)
    endforall
  endforall;

invariant "waiting entry blocked by an entry of its set"
  forall e : Entry do
    (tracker[e].phase = Waiting & tracker[e].wake = Blocked)
      -> HoldsSet(tracker[e].blocker, SetOf(tracker[e].line))
  endforall;

-- Every outstanding request must have some step left that moves it on.
function SomethingPending(): boolean;
begin
  if portRequest.kind != Empty | replayRegister.kind != Empty | correction.valid
     | commandCount > 0 | fifoCount > 0 | slot.valid then
    return true;
  end;
  for s := 2 to 4 do
    if stage[s].kind != Empty then
      return true;
    end;
  end;
  for e : Entry do
    if fillPending[e] | writeback[e].pending then
      return true;
    end;
    if IsActive(tracker[e].phase) then
      return true;
    end;
    if tracker[e].phase = Waiting & tracker[e].wake != Blocked then
      return true;
    end;
  end;
  for t : Tile do
    if tiles[t].state = Granted | tiles[t].state = HasDBID then
      return true;
    end;
  end;
  return FreeEntryExists() & exists c : Class do Eligible(c) endexists;
end;

invariant "no request left waiting"
  (forall t : Tile do tiles[t].state = Idle endforall) | SomethingPending();

-- Cases that need a second set or an upset hold trivially in a
-- configuration without them.
cover "fill waits for the only write buffer slot"
  SET1_LINES = 0
  | slot.valid & fifoCount > 0
  & forall e : Entry do tracker[e].phase = FillWait endforall;

cover "tag upset corrected and request replayed"
  UPSETS = 0 | correction.valid & replayRegister.kind != Empty;

cover "granted request corrects a tag word"
  UPSETS = 0 | correction.valid & replayRegister.kind = Empty;

cover "tag upset in a set whose entry is completing"
  UPSETS = 0
  | stage[4].kind = Request & HasUpset(stage[4])
  & exists e : Entry do
      (tracker[e].phase = TagWriteBusy | tracker[e].phase = VictimWait)
      & SetOf(tracker[e].line) = SetOf(stage[4].line)
    endexists;

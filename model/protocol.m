-- ============================================================================
-- protocol.m
-- Message-level model of the retry ordering protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Constants
-- ----------------------------------------------------------------------------

const
  REQUESTERS  : 2;
  CLASSES     : 2;
  ENTRIES     : 2;
  LINES       : 2;
  LOG_DEPTH   : 2;
  QUEUE_DEPTH : 4;
  LIMIT_0     : 1;
  LIMIT_1     : 2;

  -- Fix switches. Each one set to false must make the run fail.
  FIX_GRANT_ANY_CLASS          : true;
  FIX_HOLD_FOR_MEM_COMP        : true;
  FIX_GRANT_AFTER_LAST_GRANTED : true;
  FIX_SET_ORDER                : true;
  FIX_REPLAY_PASSES_WAITERS    : true;

  -- An eligible class may be passed over by at most CLASSES-1 grants.
  BYPASS_LIMIT : CLASSES;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Requester : scalarset(REQUESTERS);
  Entry     : scalarset(ENTRIES);
  Line      : scalarset(LINES);
  Class     : 0..CLASSES-1;
  Byte      : 0..1;
  LogIndex  : 0..LOG_DEPTH-1;
  QueueIndex: 0..QUEUE_DEPTH-1;

  LineData : record
    low  : Byte;
    high : Byte;
  end;

  Opcode : enum { ReadLine, WriteFull, WritePartial };

  MessageKind : enum {
    Request,
    RetryAck, CreditGrant, DBIDResp, Comp,
    ReadData, WriteData,
    MemRead, MemWrite, FillData, VictimData, MemComp
  };

  Message : record
    kind    : MessageKind;
    op      : Opcode;
    class   : Class;
    granted : boolean;
    line    : Line;
    entry   : Entry;
    data    : LineData;
  end;

  Queue : record
    count : 0..QUEUE_DEPTH;
    slot  : array [QueueIndex] of Message;
  end;

  -- Home tracker
  Phase : enum { Free, Reserved, Waiting, FillWait, DataWait, TagWrite, VictimWait };

  TrackerEntry : record
    phase         : Phase;
    source        : Requester;
    class         : Class;
    op            : Opcode;
    line          : Line;
    hit           : boolean;
    dirtyHit      : boolean;
    victim        : Line;
    victimPending : boolean;
    tail          : boolean;
    blocker       : Entry;
    ready         : boolean;
  end;

  ClassLog : record
    count  : 0..LOG_DEPTH;
    source : array [LogIndex] of Requester;
  end;

  -- One set of one way: every line maps to this set, so a second line evicts
  Way : record
    valid : boolean;
    dirty : boolean;
    line  : Line;
    data  : LineData;
  end;

  -- Memory writeback assembly, request and data arrive on separate channels
  PendingWrite : record
    hasRequest : boolean;
    line       : Line;
    hasData    : boolean;
    data       : LineData;
  end;

  -- Requester
  SlotState : enum { Idle, Sent, Refused, Resent, WaitComp };

  RequestSlot : record
    state    : SlotState;
    class    : Class;
    op       : Opcode;
    line     : Line;
    expected : LineData;
    ahead    : array [Requester] of boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  requestToHome  : array [Requester] of Queue;
  responseToTile : array [Requester] of Queue;
  dataToTile     : array [Requester] of Queue;
  dataFromTile   : array [Requester] of Queue;
  requestToMem   : Queue;
  dataToMem      : Queue;
  dataFromMem    : Queue;
  responseFromMem: Queue;

  way            : Way;
  tracker        : array [Entry] of TrackerEntry;
  classLog       : array [Class] of ClassLog;
  classLimit     : array [Class] of 1..ENTRIES;
  grantStart     : Class;

  memory         : array [Line] of LineData;
  pendingWrite   : array [Entry] of PendingWrite;

  slot           : array [Requester] of RequestSlot;

  -- Reference values
  newest         : array [Line] of LineData;
  bypassCount    : array [Class] of 0..BYPASS_LIMIT;
  waitedEarlier  : array [Entry] of array [Entry] of boolean;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure Push(var queue: Queue; message: Message);
begin
  assert queue.count < QUEUE_DEPTH "queue overflow";
  queue.slot[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure Pop(var queue: Queue);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < queue.count then
      queue.slot[i] := queue.slot[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.slot[queue.count];
end;

procedure SendResponse(requester: Requester; kind: MessageKind; class: Class);
var message: Message;
begin
  undefine message;
  message.kind := kind;
  message.class := class;
  Push(responseToTile[requester], message);
end;

procedure SendDBIDResp(requester: Requester; class: Class; entry: Entry);
var message: Message;
begin
  undefine message;
  message.kind := DBIDResp;
  message.class := class;
  message.entry := entry;
  Push(responseToTile[requester], message);
end;

procedure SendReadData(requester: Requester; class: Class; data: LineData);
var message: Message;
begin
  undefine message;
  message.kind := ReadData;
  message.class := class;
  message.data := data;
  Push(dataToTile[requester], message);
end;

procedure SendToMemory(kind: MessageKind; line: Line; entry: Entry);
var message: Message;
begin
  undefine message;
  message.kind := kind;
  message.line := line;
  message.entry := entry;
  Push(requestToMem, message);
end;

-- ----------------------------------------------------------------------------
-- Home queries
-- ----------------------------------------------------------------------------

function IsActive(phase: Phase): boolean;
begin
  return phase = FillWait | phase = DataWait | phase = TagWrite
       | (phase = VictimWait & FIX_HOLD_FOR_MEM_COMP);
end;

-- Every line maps to the one set, so any active or waiting entry holds it
function HoldsSet(entry: Entry): boolean;
begin
  return IsActive(tracker[entry].phase) | tracker[entry].phase = Waiting;
end;

function SetInFlightAny(): boolean;
begin
  return exists e : Entry do HoldsSet(e) endexists;
end;

function ActiveOther(except: Entry): boolean;
begin
  return exists e : Entry do e != except & IsActive(tracker[e].phase) endexists;
end;

function HeldByOther(except: Entry): boolean;
begin
  return exists e : Entry do e != except & HoldsSet(e) endexists;
end;

function ActiveEntry(except: Entry): Entry;
begin
  for e : Entry do
    if e != except & IsActive(tracker[e].phase) then
      return e;
    end;
  end;
  error "no active entry holds the set";
end;

function NewestEntry(except: Entry): Entry;
begin
  for e : Entry do
    if e != except & HoldsSet(e) & tracker[e].tail then
      return e;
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

function FreeEntryExists(): boolean;
begin
  return exists e : Entry do tracker[e].phase = Free endexists;
end;

function IsHit(line: Line): boolean;
begin
  return way.valid & way.line = line;
end;

function Eligible(class: Class): boolean;
begin
  return classLog[class].count > 0 & Holds(class) < classLimit[class];
end;

function WritebackPending(line: Line): boolean;
begin
  for e : Entry do
    if tracker[e].phase != Free & tracker[e].phase != Reserved & tracker[e].phase != Waiting then
      if tracker[e].victimPending & tracker[e].victim = line then
        return true;
      end;
    end;
  end;
  return false;
end;

function ReservationFor(requester: Requester; class: Class; entry: Entry): boolean;
begin
  return tracker[entry].phase = Reserved
       & tracker[entry].source = requester
       & tracker[entry].class = class;
end;

-- ----------------------------------------------------------------------------
-- Home actions
-- ----------------------------------------------------------------------------


procedure LogRefusal(requester: Requester; class: Class);
var count: 0..LOG_DEPTH;
begin
  count := classLog[class].count;
  assert count < LOG_DEPTH "class log overflow";
  for i : LogIndex do
    if i < count then
      assert classLog[class].source[i] != requester "tile rule broken, source logged twice";
    end;
  end;
  cover "class refused while it holds no entry" Holds(class) = 0 & !FreeEntryExists();

  -- remember who was refused earlier in this class
  for other : Requester do
    slot[requester].ahead[other] := false;
  end;
  for i : LogIndex do
    if i < count then
      slot[requester].ahead[classLog[class].source[i]] := true;
    end;
  end;

  classLog[class].source[count] := requester;
  classLog[class].count := count + 1;
  SendResponse(requester, RetryAck, class);
end;

procedure Grant(entry: Entry; class: Class);
var requester: Requester;
    count: 0..LOG_DEPTH;
begin
  -- bypass count of every other waiting class
  for other : Class do
    if other != class & Eligible(other) then
      assert bypassCount[other] + 1 < BYPASS_LIMIT "class bypassed by the grant round robin";
      bypassCount[other] := bypassCount[other] + 1;
    end;
  end;
  bypassCount[class] := 0;
  if FIX_GRANT_AFTER_LAST_GRANTED then
    grantStart := (class + 1) % CLASSES;
  end;

  -- pop log head
  count := classLog[class].count;
  requester := classLog[class].source[0];
  for i := 0 to LOG_DEPTH - 2 do
    if i + 1 < count then
      classLog[class].source[i] := classLog[class].source[i + 1];
    end;
  end;
  classLog[class].count := count - 1;
  undefine classLog[class].source[count - 1];

  -- order check against the refusals seen by the tiles
  for other : Requester do
    assert !slot[requester].ahead[other] "grant out of log order";
  end;
  undefine slot[requester].ahead;
  for other : Requester do
    if other != requester & slot[other].state != Idle & slot[other].class = class then
      if !isundefined(slot[other].ahead[requester]) then
        slot[other].ahead[requester] := false;
      end;
    end;
  end;

  -- reserve
  undefine tracker[entry];
  tracker[entry].phase := Reserved;
  tracker[entry].source := requester;
  tracker[entry].class := class;
  SendResponse(requester, CreditGrant, class);
end;

-- Each entry of a set waits on the one ahead of it, so one release wakes
-- at most one waiter.
procedure WakeBehind(entry: Entry);
begin
  for e : Entry do
    if e != entry & tracker[e].phase = Waiting & tracker[e].blocker = entry then
      tracker[e].ready := true;
    end;
  end;
end;

procedure Release(entry: Entry);
var class: Class;
begin
  class := tracker[entry].class;
  WakeBehind(entry);
  undefine tracker[entry];
  tracker[entry].phase := Free;
  if !FIX_GRANT_AFTER_LAST_GRANTED then
    grantStart := class;
  end;

  -- Without the fix only the freed class is granted, at the moment of release
  if !FIX_GRANT_ANY_CLASS & Eligible(class) then
    Grant(entry, class);
  end;
end;

procedure Serve(requester: Requester; class: Class; line: Line);
begin
  slot[requester].expected := newest[line];
  SendReadData(requester, class, way.data);
end;

procedure Allocate(entry: Entry; requester: Requester; class: Class; op: Opcode; line: Line);
var hit: boolean;
    tail: boolean;
    message: Message;
begin
  hit := IsHit(line);

  -- A replay keeps its place in the set, any other allocation joins at the end
  tail := tracker[entry].phase != Waiting | tracker[entry].tail;
  undefine tracker[entry];
  tracker[entry].tail := tail;
  tracker[entry].source := requester;
  tracker[entry].class := class;
  tracker[entry].op := op;
  tracker[entry].line := line;
  tracker[entry].hit := hit;
  tracker[entry].dirtyHit := hit & way.dirty;
  tracker[entry].victimPending := false;

  -- dirty victim writeback
  if !hit & way.valid & way.dirty then
    tracker[entry].victim := way.line;
    tracker[entry].victimPending := true;
    SendToMemory(MemWrite, way.line, entry);
    undefine message;
    message.kind := VictimData;
    message.entry := entry;
    message.data := way.data;
    Push(dataToMem, message);
  end;

  -- fill first for reads and partial misses
  if op = ReadLine | (op = WritePartial & !hit) then
    if op = ReadLine then
      slot[requester].expected := newest[line];
    end;
    SendToMemory(MemRead, line, entry);
    tracker[entry].phase := FillWait;
  else
    SendDBIDResp(requester, class, entry);
    tracker[entry].phase := DataWait;
  end;
end;

-- Waiting entries of the set, in the order they reached the home
procedure StartWaiting(entry: Entry);
begin
  undefine waitedEarlier[entry];
  for e : Entry do
    waitedEarlier[entry][e] := tracker[e].phase = Waiting & e != entry;
  end;
end;

procedure StopWaiting(entry: Entry);
begin
  undefine waitedEarlier[entry];
  for e : Entry do
    if tracker[e].phase = Waiting & e != entry then
      waitedEarlier[e][entry] := false;
    end;
  end;
end;

-- Granted request or replay of a waiting entry, never refused
procedure HandleGranted(entry: Entry);
var requester: Requester;
    class: Class;
    op: Opcode;
    line: Line;
    replay: boolean;
    busy: boolean;
    blocker: Entry;
begin
  requester := tracker[entry].source;
  class := tracker[entry].class;
  op := tracker[entry].op;
  line := tracker[entry].line;
  replay := tracker[entry].phase = Waiting;

  -- A replay heads the queue of its set, so only an active entry blocks it.
  -- Entries waiting behind it would block it forever.
  if replay then
    busy := ActiveOther(entry) | (!FIX_REPLAY_PASSES_WAITERS & HeldByOther(entry));
  elsif FIX_SET_ORDER then
    busy := HeldByOther(entry);
  else
    busy := ActiveOther(entry);
  end;

  if busy then
    if ActiveOther(entry) & (replay | !FIX_SET_ORDER) then
      blocker := ActiveEntry(entry);
    else
      blocker := NewestEntry(entry);
    end;
    cover "granted request waits for its set" !replay;
    cover "granted request waits behind a waiting entry"
      !replay & tracker[blocker].phase = Waiting;

    if !replay then
      for e : Entry do
        if e != entry & HoldsSet(e) then
          tracker[e].tail := false;
        end;
      end;
      tracker[entry].tail := true;
      StartWaiting(entry);
    end;
    tracker[entry].phase := Waiting;
    tracker[entry].blocker := blocker;
    tracker[entry].ready := false;
    return;
  end;

  -- served in order
  for e : Entry do
    if e != entry & tracker[e].phase = Waiting then
      assert replay & !waitedEarlier[entry][e] "waiting entry served out of order";
    end;
  end;
  if replay then
    StopWaiting(entry);
    undefine tracker[entry].blocker;
    undefine tracker[entry].ready;
  end;

  if op = ReadLine & IsHit(line) then
    cover "granted read hit returns its reservation" true;
    Serve(requester, class, line);
    Release(entry);
  else
    Allocate(entry, requester, class, op, line);
  end;
end;

-- ----------------------------------------------------------------------------
-- Requester rules
-- ----------------------------------------------------------------------------

-- A tile keeps one request outstanding, which is stricter than the tile rule
ruleset requester : Requester; class : Class; op : Opcode; line : Line do
  rule "tile sends request"
    slot[requester].state = Idle
  ==>
  var message: Message;
  begin
    undefine message;
    message.kind := Request;
    message.op := op;
    message.class := class;
    message.granted := false;
    message.line := line;
    Push(requestToHome[requester], message);
    slot[requester].state := Sent;
    slot[requester].class := class;
    slot[requester].op := op;
    slot[requester].line := line;
  end;
end;

ruleset requester : Requester do
  rule "tile takes response"
    responseToTile[requester].count > 0
    & responseToTile[requester].slot[0].kind != DBIDResp
  ==>
  var message: Message;
      class: Class;
  begin
    message := responseToTile[requester].slot[0];
    Pop(responseToTile[requester]);
    class := message.class;
    alias request : slot[requester] do
      if request.state = Idle | request.class != class then
        error "response for a class with no request";
      end;

      switch message.kind
      case RetryAck:
        if request.state != Sent then
          error "RetryAck not expected";
        end;
        request.state := Refused;

      case CreditGrant:
        if request.state != Refused then
          error "CreditGrant not expected";
        end;
        undefine message;
        message.kind := Request;
        message.op := request.op;
        message.class := class;
        message.granted := true;
        message.line := request.line;
        Push(requestToHome[requester], message);
        request.state := Resent;

      case Comp:
        if request.state != WaitComp then
          error "Comp not expected";
        end;
        undefine request;
        request.state := Idle;

      else
        error "response kind not expected at a tile";
      end;
    end;
  end;
end;

ruleset requester : Requester do
  rule "tile takes DBIDResp, sends data"
    responseToTile[requester].count > 0
    & responseToTile[requester].slot[0].kind = DBIDResp
  ==>
  var message: Message;
      class: Class;
  begin
    message := responseToTile[requester].slot[0];
    Pop(responseToTile[requester]);
    class := message.class;
    alias request : slot[requester] do
      if request.state = Idle | request.class != class then
        error "DBIDResp for a class with no request";
      end;
      if !((request.state = Sent | request.state = Resent) & request.op != ReadLine) then
        error "DBIDResp not expected";
      end;

      -- Every write flips the newest value so that any stale copy differs.
      -- Partial writes carry only the low byte, so a stale high byte still
      -- shows after a merge.
      message.kind := WriteData;
      message.data.low := 1 - newest[request.line].low;
      if request.op = WriteFull then
        message.data.high := 1 - newest[request.line].high;
      else
        undefine message.data.high;
      end;
      Push(dataFromTile[requester], message);
      request.state := WaitComp;
    end;
  end;
end;

ruleset requester : Requester do
  rule "tile takes read data"
    dataToTile[requester].count > 0
  ==>
  var message: Message;
  begin
    message := dataToTile[requester].slot[0];
    Pop(dataToTile[requester]);
    alias request : slot[requester] do
      if request.state = Idle | request.class != message.class then
        error "read data for a class with no request";
      end;
      if !((request.state = Sent | request.state = Resent) & request.op = ReadLine) then
        error "read data not expected";
      end;
      assert message.data = request.expected "read returned stale data";
      undefine request;
      request.state := Idle;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Home rules
-- ----------------------------------------------------------------------------

function ReservationEntryExists(requester: Requester; class: Class): boolean;
begin
  return exists e : Entry do ReservationFor(requester, class, e) endexists;
end;

-- New requests: refusal or service without a new entry
function NeedsNewEntry(requester: Requester; message: Message): boolean;
begin
  if message.granted | SetInFlightAny() then
    return false;
  end;
  if message.op = ReadLine & IsHit(message.line) then
    return false;
  end;
  return FreeEntryExists()
       & Holds(message.class) < classLimit[message.class]
       & classLog[message.class].count = 0;
end;

function AllocationPending(): boolean;
begin
  return exists r : Requester do
    requestToHome[r].count > 0 & NeedsNewEntry(r, requestToHome[r].slot[0])
  endexists;
end;

ruleset requester : Requester do
  rule "home takes request without new entry"
    requestToHome[requester].count > 0
    & !NeedsNewEntry(requester, requestToHome[requester].slot[0])
  ==>
  var message: Message;
  begin
    message := requestToHome[requester].slot[0];
    Pop(requestToHome[requester]);
    cover "read of a line whose writeback awaits memory Comp"
      message.op = ReadLine & WritebackPending(message.line);

    if message.granted then
      if !ReservationEntryExists(requester, message.class) then
        error "granted request without a reservation";
      end;
      for e : Entry do
        if ReservationFor(requester, message.class, e) then
          tracker[e].op := message.op;
          tracker[e].line := message.line;
          HandleGranted(e);
        end;
      end;
    elsif SetInFlightAny() then
      LogRefusal(requester, message.class);
    elsif message.op = ReadLine & IsHit(message.line) then
      Serve(requester, message.class, message.line);
    else
      LogRefusal(requester, message.class);
    end;
  end;
end;

ruleset requester : Requester; entry : Entry do
  rule "home allocates entry"
    requestToHome[requester].count > 0
    & NeedsNewEntry(requester, requestToHome[requester].slot[0])
    & tracker[entry].phase = Free
  ==>
  var message: Message;
  begin
    message := requestToHome[requester].slot[0];
    Pop(requestToHome[requester]);
    cover "partial write miss" message.op = WritePartial & !IsHit(message.line);
    cover "allocation ahead of a grant" exists c : Class do Eligible(c) endexists;
    Allocate(entry, requester, message.class, message.op, message.line);
  end;
end;

ruleset entry : Entry do
  rule "home replays waiting entry"
    tracker[entry].phase = Waiting & tracker[entry].ready
  ==>
  begin
    cover "waiting entry replayed" true;
    HandleGranted(entry);
  end;
end;

-- A request at the head of a request channel stands for one at T4 in the
-- grant cycle. It takes the free entry first, so the grant waits for it.
ruleset entry : Entry do
  rule "home grants credit"
    FIX_GRANT_ANY_CLASS
    & tracker[entry].phase = Free
    & exists c : Class do Eligible(c) endexists
    & !AllocationPending()
  ==>
  var class: Class;
      found: boolean;
  begin
    -- round robin from grantStart
    found := false;
    for i := 0 to CLASSES - 1 do
      if !found & Eligible((grantStart + i) % CLASSES) then
        class := (grantStart + i) % CLASSES;
        found := true;
      end;
    end;
    cover "grant to a class holding no entry"
      Holds(class) = 0 & exists e : Entry do tracker[e].phase != Free endexists;
    cover "grant passes over the start class" class != grantStart;
    Grant(entry, class);
  end;
end;

rule "home takes fill data"
  dataFromMem.count > 0
==>
var message: Message;
begin
  message := dataFromMem.slot[0];
  Pop(dataFromMem);
  alias tracked : tracker[message.entry] do
    if tracked.phase != FillWait then
      error "fill data not expected";
    end;
    way.data := message.data;
    if tracked.op = ReadLine then
      tracked.phase := TagWrite;
    else
      SendDBIDResp(tracked.source, tracked.class, message.entry);
      tracked.phase := DataWait;
    end;
  end;
end;

ruleset requester : Requester do
  rule "home takes write data"
    dataFromTile[requester].count > 0
  ==>
  var message: Message;
  begin
    message := dataFromTile[requester].slot[0];
    Pop(dataFromTile[requester]);
    alias tracked : tracker[message.entry] do
      if tracked.phase != DataWait | tracked.source != requester then
        error "write data not expected";
      end;

      -- array update and reference value
      if tracked.op = WriteFull then
        way.data := message.data;
        newest[tracked.line] := message.data;
      else
        way.data.low := message.data.low;
        newest[tracked.line].low := message.data.low;
      end;

      if tracked.dirtyHit then
        cover "dirty write hit released without tag write" true;
        SendResponse(tracked.source, Comp, tracked.class);
        Release(message.entry);
      else
        tracked.phase := TagWrite;
      end;
    end;
  end;
end;

ruleset entry : Entry do
  rule "home tag write"
    tracker[entry].phase = TagWrite
  ==>
  begin
    alias tracked : tracker[entry] do
      way.valid := true;
      way.line := tracked.line;
      way.dirty := tracked.op != ReadLine;
      if tracked.op = ReadLine then
        SendReadData(tracked.source, tracked.class, way.data);
      else
        SendResponse(tracked.source, Comp, tracked.class);
      end;

      if tracked.victimPending then
        cover "entry holds set for writeback Comp" true;
        tracked.phase := VictimWait;
        if !FIX_HOLD_FOR_MEM_COMP then
          WakeBehind(entry);
        end;
      else
        Release(entry);
      end;
    end;
  end;
end;

rule "home takes memory Comp"
  responseFromMem.count > 0
==>
var message: Message;
begin
  message := responseFromMem.slot[0];
  Pop(responseFromMem);
  alias tracked : tracker[message.entry] do
    if tracked.phase = Free | tracked.phase = Reserved | tracked.phase = Waiting then
      error "memory Comp not expected";
    end;
    if !tracked.victimPending then
      error "memory Comp not expected";
    end;
    tracked.victimPending := false;
    if tracked.phase = VictimWait then
      Release(message.entry);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Memory rules
-- ----------------------------------------------------------------------------

procedure CompleteWrite(entry: Entry);
var message: Message;
begin
  if pendingWrite[entry].hasRequest & pendingWrite[entry].hasData then
    memory[pendingWrite[entry].line] := pendingWrite[entry].data;
    undefine pendingWrite[entry];
    pendingWrite[entry].hasRequest := false;
    pendingWrite[entry].hasData := false;
    undefine message;
    message.kind := MemComp;
    message.entry := entry;
    Push(responseFromMem, message);
  end;
end;

-- Reads are served from the array at once and do not look at writes
-- still waiting for their data.
rule "memory takes request"
  requestToMem.count > 0
==>
var message: Message;
    fill: Message;
begin
  message := requestToMem.slot[0];
  Pop(requestToMem);
  if message.kind = MemRead then
    undefine fill;
    fill.kind := FillData;
    fill.entry := message.entry;
    fill.data := memory[message.line];
    Push(dataFromMem, fill);
  elsif message.kind = MemWrite then
    if pendingWrite[message.entry].hasRequest then
      error "second MemWrite with one txnid";
    end;
    pendingWrite[message.entry].hasRequest := true;
    pendingWrite[message.entry].line := message.line;
    CompleteWrite(message.entry);
  else
    error "request kind not expected at memory";
  end;
end;

rule "memory takes writeback data"
  dataToMem.count > 0
==>
var message: Message;
begin
  message := dataToMem.slot[0];
  Pop(dataToMem);
  if pendingWrite[message.entry].hasData then
    error "writeback data not expected";
  end;
  pendingWrite[message.entry].hasData := true;
  pendingWrite[message.entry].data := message.data;
  CompleteWrite(message.entry);
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
  begin
    for r : Requester do
      requestToHome[r].count := 0;
      undefine requestToHome[r].slot;
      responseToTile[r].count := 0;
      undefine responseToTile[r].slot;
      dataToTile[r].count := 0;
      undefine dataToTile[r].slot;
      dataFromTile[r].count := 0;
      undefine dataFromTile[r].slot;
      undefine slot[r];
      slot[r].state := Idle;
    end;
    requestToMem.count := 0;
    undefine requestToMem.slot;
    dataToMem.count := 0;
    undefine dataToMem.slot;
    dataFromMem.count := 0;
    undefine dataFromMem.slot;
    responseFromMem.count := 0;
    undefine responseFromMem.slot;

    undefine way;
    way.valid := false;
    way.dirty := false;
    for e : Entry do
      undefine tracker[e];
      tracker[e].phase := Free;
      undefine pendingWrite[e];
      pendingWrite[e].hasRequest := false;
      pendingWrite[e].hasData := false;
    end;
    for c : Class do
      classLog[c].count := 0;
      undefine classLog[c].source;
      bypassCount[c] := 0;
    end;
    undefine waitedEarlier;
    classLimit[0] := LIMIT_0;
    classLimit[1] := LIMIT_1;
    grantStart := 0;

    for l : Line do
      memory[l].low := 0;
      memory[l].high := 0;
      newest[l] := memory[l];
    end;
  end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one transaction per set"
  forall e : Entry do
    forall f : Entry do
      (e != f & IsActive(tracker[e].phase)) -> !IsActive(tracker[f].phase)
    endforall
  endforall;

-- Rumur liveness takes far too long on this state space, so progress is
-- checked as: while a tile waits, some home, memory or network step is
-- enabled. Home and memory steps cannot cycle on their own, so if tiles
-- stop sending, every outstanding request then completes.
function HomeCanMove(): boolean;
begin
  for r : Requester do
    if requestToHome[r].count > 0 | responseToTile[r].count > 0
       | dataToTile[r].count > 0 | dataFromTile[r].count > 0 then
      return true;
    end;
  end;
  if requestToMem.count > 0 | dataToMem.count > 0
     | dataFromMem.count > 0 | responseFromMem.count > 0 then
    return true;
  end;
  for e : Entry do
    if tracker[e].phase = TagWrite then
      return true;
    end;
    if tracker[e].phase = Waiting & tracker[e].ready then
      return true;
    end;
    if FIX_GRANT_ANY_CLASS & tracker[e].phase = Free
       & exists c : Class do Eligible(c) endexists then
      return true;
    end;
  end;
  return false;
end;

invariant "no request left waiting"
  (forall r : Requester do slot[r].state = Idle endforall) | HomeCanMove();

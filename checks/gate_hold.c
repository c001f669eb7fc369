/* Icarus VPI for checks/xcheck_tb.sv: every kit clock gate starts closed.
 *
 * $gate_hold_start finds each ICGx1_ASAP7_75t_R instance, forces its enable latch to 0 and
 * releases it once ENA | SE is first known, so an unknown enable never passes X edges to the
 * registers behind it. $gate_hold_count(which) returns the gates found (0) or still held (1).
 */
#include <stdlib.h>
#include <string.h>
#include <vpi_user.h>

#define GATE_CELL "ICGx1_ASAP7_75t_R"

typedef struct gate {
  vpiHandle latch;
  vpiHandle enable;
  vpiHandle test_enable;
  int held;
  struct gate *next;
} gate_t;

static gate_t *gates;
static int gates_found;
static int gates_held;

static int level(vpiHandle signal) {
  s_vpi_value value;
  value.format = vpiScalarVal;
  vpi_get_value(signal, &value);
  return value.value.scalar;
}

static void put_latch(gate_t *gate, int flag) {
  s_vpi_value value;
  value.format = vpiScalarVal;
  value.value.scalar = vpi0;
  vpi_put_value(gate->latch, &value, NULL, flag);
}

static void check_gate(gate_t *gate) {
  int enable = level(gate->enable);
  int test_enable = level(gate->test_enable);
  int known = enable == vpi1 || test_enable == vpi1 || (enable == vpi0 && test_enable == vpi0);
  if (gate->held && known) {
    put_latch(gate, vpiReleaseFlag);
    gate->held = 0;
    gates_held--;
  }
}

static PLI_INT32 enable_changed(p_cb_data data) {
  check_gate((gate_t *)data->user_data);
  return 0;
}

/* an enable that is constant from the start never changes */
static PLI_INT32 first_step_done(p_cb_data data) {
  gate_t *gate;
  (void)data;
  for (gate = gates; gate; gate = gate->next) {
    check_gate(gate);
  }
  return 0;
}

static void watch(gate_t *gate, vpiHandle signal) {
  static s_vpi_time time_kind = {vpiSuppressTime, 0, 0, 0.0};
  static s_vpi_value value_kind = {vpiSuppressVal, {0}};
  s_cb_data callback;
  memset(&callback, 0, sizeof callback);
  callback.reason = cbValueChange;
  callback.cb_rtn = enable_changed;
  callback.obj = signal;
  callback.time = &time_kind;
  callback.value = &value_kind;
  callback.user_data = (PLI_BYTE8 *)gate;
  vpi_register_cb(&callback);
}

static void hold_gates(vpiHandle scope) {
  vpiHandle children = vpi_iterate(vpiInternalScope, scope);
  vpiHandle child;
  if (vpi_get(vpiType, scope) == vpiModule && strcmp(vpi_get_str(vpiDefName, scope), GATE_CELL) == 0) {
    gate_t *gate = calloc(1, sizeof *gate);
    gate->latch = vpi_handle_by_name("enable_latched", scope);
    gate->enable = vpi_handle_by_name("ENA", scope);
    gate->test_enable = vpi_handle_by_name("SE", scope);
    if (!gate->latch || !gate->enable || !gate->test_enable) {
      vpi_printf("FAIL xcheck: clock gate %s lacks enable_latched, ENA or SE\n", vpi_get_str(vpiFullName, scope));
      vpi_control(vpiFinish, 1);
      return;
    }
    put_latch(gate, vpiForceFlag);
    gate->held = 1;
    gate->next = gates;
    gates = gate;
    gates_found++;
    gates_held++;
    watch(gate, gate->enable);
    watch(gate, gate->test_enable);
  }
  if (!children) {
    return;
  }
  while ((child = vpi_scan(children))) {
    hold_gates(child);
  }
}

static PLI_INT32 start_calltf(PLI_BYTE8 *unused) {
  vpiHandle tops = vpi_iterate(vpiModule, NULL);
  vpiHandle top;
  s_vpi_time now = {vpiSimTime, 0, 0, 0.0};
  s_cb_data callback;
  (void)unused;
  while (tops && (top = vpi_scan(tops))) {
    hold_gates(top);
  }
  memset(&callback, 0, sizeof callback);
  callback.reason = cbReadWriteSynch;
  callback.cb_rtn = first_step_done;
  callback.time = &now;
  vpi_register_cb(&callback);
  return 0;
}

static PLI_INT32 count_calltf(PLI_BYTE8 *unused) {
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  s_vpi_value value;
  int which = 0;
  (void)unused;
  if (arguments) {
    value.format = vpiIntVal;
    vpi_get_value(vpi_scan(arguments), &value);
    which = value.value.integer;
    vpi_free_object(arguments);
  }
  value.format = vpiIntVal;
  value.value.integer = which ? gates_held : gates_found;
  vpi_put_value(call, &value, NULL, vpiNoDelay);
  return 0;
}

static PLI_INT32 count_sizetf(PLI_BYTE8 *unused) {
  (void)unused;
  return 32;
}

static void register_tasks(void) {
  s_vpi_systf_data task;
  memset(&task, 0, sizeof task);
  task.type = vpiSysTask;
  task.tfname = "$gate_hold_start";
  task.calltf = start_calltf;
  vpi_register_systf(&task);

  memset(&task, 0, sizeof task);
  task.type = vpiSysFunc;
  task.sysfunctype = vpiIntFunc;
  task.tfname = "$gate_hold_count";
  task.calltf = count_calltf;
  task.sizetf = count_sizetf;
  vpi_register_systf(&task);
}

void (*vlog_startup_routines[])(void) = {register_tasks, 0};
